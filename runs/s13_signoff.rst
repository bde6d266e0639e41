========================================================================
Run s13: the base from a clean checkout with release 1.1's configuration
========================================================================

Run s13 built the base from a clean clone of 5bc6dfc with ``make final`` (01:19 to 05:14), with ``build/``
linked to a new folder under ``/var/cache``. The clone was then moved forward to 7918901 and later to
e8ec46d. The commits between them change no input of the base's flow: the stamps of synthesis,
floorplan, placement, clock tree and global route hash the same files, and no flow script changed. The
base's sign-off and each revision were run at those commits.

Base layout
===========

=================== ============ ======================================================================
stage               ends         figures
=================== ============ ======================================================================
global route        03:10        -1.630 ns on the scaled estimate after repair, as s9 to s12
detailed route      04:05        23233 markers in the first iteration, as s12, then 0
ECO stage           05:07        ``eco check: clean``, 0 drivers without parasitics
final, GDS          05:14        the flow's stock IR report: 4.31% on VDD, 3.05% on VSS, as s12
=================== ============ ======================================================================

The times are longer than s12's, because the study runs of the busy window, the feed points and the IR
analysis shared the machine. MD5 of the results, for later runs to compare with::

  89e3d7d771af0faa61c992a7f46068c4  5_route.odb
  9ff1d1073b0bedc79749e5fef5243111  5_4_eco.odb
  9ff1d1073b0bedc79749e5fef5243111  6_final.odb
  5d2a9cc678e84c2939348787c561d8fb  6_final.def
  f42b749f046d4d6c86cb384fece23d50  6_final.v
  f49e31080807bd024bd2dabd59d01f64  6_final.gds

Base sign-off
=============

``signoff run signoff/ulrx_slice.toml -D work=build/flow -j 4 --out build/signoff/ulrx_slice`` ran at
7918901 from 05:15, with the feed points, the busy window, the fast corner for power and the kit's extra
DRC rules. It was started by a dry run of ``make signoff`` (``make -n``), which runs every recipe line that
holds ``$(MAKE)``, and the sign-off recipe is one such line. So the command itself ran as ``make signoff``
runs it, but without ``--record``, while the revisions' part of the line did not start and the own checks
of that line ran as a dry run and checked nothing. The revisions were started by hand with ``make
signoff-revisions SIGNOFF_ARGS=--record`` at 05:46, and the own checks are listed below as run.

At 07:05, 1 h 50 min in, the command had passed its earlier stages and was still running the DRC. The
kit's extra rules run in six parts: parts 1, 2, 3 and 5 had ended with 0 markers, and parts 0 and 4 had run
for over 90 minutes on one thread each. The main deck had ended, and its reports hold markers that s12's
sign-off did not report:

- ``back.lyrdb``: 101 markers of M1.b at x = 2273 um, y = 286 to 310 um, where ``u_soft0`` and ``u_soft1``
  abut.
- ``wells.lyrdb``: 518 markers of NW.b1 at y = 1236 um, x = 2550 to 2670 um, inside ``u_surv``.

Both lie on or inside the kit's SRAMs, whose layout the command holds as the kit's. Whether the command
counts them, and why s12's run did not report them, was not known when this record was written, because
its verdict was not in. What its folder held by then:

- ``power``: 100.97 mW over the busy window at fast (``power/instances.tsv`` summed).
- ``ir``: 4.43 mV (0.336%) on VDD and 1.41 mV (0.107%) on VSS from the chip's feed points, both worst at
  clock buffers (VDD at ``clkbuf_6_44_0_clk_regs``, (1846.8, 287.8) um, in the channel between bank 7
  and soft buffer 0).
- ``timing``: ``scripts/timing_excerpt.py`` on its reports gives s12's excerpt line for line (setup +0.124 ns
  at slow, hold +0.046 ns at fast in ``func``; ``shift`` setup +2.886 ns).

Because the run had no ``--record``, its ``record`` check compares against s12's rows of runs/signoff.csv,
whose power and drop it no longer has, so it is expected to fail there.

Own checks of the base, run by hand at e8ec46d after the sign-off's IR had ended:

========================= ======== ===============================================================
check                     result   figure
========================= ======== ===============================================================
em                        pass     worst Metal1 segment 0.39 of its limit (narrow line, 0.141 mA),
                                   every other layer under 0.07
scan-shift                pass
reset-x                   pass
measure-layout            pass
eco-ready                 fail     4,739 um2 free, 275 cells of 17.21 um2, need 300 (listed)
views                     pass
test-em                   pass     6 of 6 bad inputs
test-feed-points          pass     3 database edits and a stale file
========================= ======== ===============================================================

Revisions
=========

``make signoff-revisions SIGNOFF_ARGS=--record`` started at 05:46 on the base's final database. At 06:55
both revisions were still in their layout ECO's detailed route. Their sign-off with the extra rules,
``make em`` on their IR files, and the release runs were not reached in this record.

Verdict on s13's layout (run s13b)
==================================

``make signoff SIGNOFF_ARGS=--record`` ran at bcb0f0c in s13's clone, from 07:27 on 2026-12-26. The flow's
content stamps were unchanged, so it went straight to sign-off on s13's databases (the MD5 above). Its
revisions' part was stopped after a minute, because the floorplan was about to change (below), and with it
the recipe's own checks; the command itself ran to its end:

::

  PASS  drc          3 of 3 items passed, 10297 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
  SIGNOFF PASS ulrx_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``deck``: "ran 862 KLayout rules". The DRC took 2 h 52 min. Its parts, from their logs:

============ ============ ================================================ ========
part         time (s)     tables or rule set                               markers
============ ============ ================================================ ========
extra 0      5,699        maximum rule set                                 0
extra 1      910          maximum rule set                                 0
extra 2      957          maximum rule set                                 0
extra 3      956          maximum rule set                                 0
extra 4      8,801        maximum rule set                                 0
extra 5      470          maximum rule set                                 0
front        446          activ to thickgateox (front end)                 0
wells        483          nwell, nbulay                                    518 NW.b1
back         413          main (back end)                                  101 M1.b
============ ============ ================================================ ========

The command counts neither marker set, because every marker lies inside the kit's SRAMs, which it holds
as black boxes. What they are:

- M1.b: ``u_soft0`` ends at x = 2,273.28 um and ``u_soft1`` begins there. Each draws Metal1 0.06 um inside
  its side edge (``u_soft0`` up to 2,273.22, ``u_soft1`` from 2,273.34), so the two instances' Metal1 lies
  0.12 um apart against the kit's 0.18 um. Each macro is clean alone; the abutment breaks the rule. Of
  every layer at that edge, only Metal1 was under its space (Metal2 0.21 um, n-well and Metal3 merged).
  This is a fault of the floorplan, fixed in b094ee8 (review row 33) and rebuilt in run s14.
- NW.b1: 516 markers fill a band 73.34 um deep along the back edge of ``u_surv`` (y = 1,236.14 to
  1,309.48 um) and one along the back edge of ``u_bank5`` (1,311.66 to 1,385.00), over the whole width of
  both macros; the two back edges face each other 2.18 um apart. Each marker is the 1.66 um space between
  two n-well columns of the bit array. The other two are the columns on either side of the soft buffers'
  abutment, in the same 73.34 um band along their back edges (y = 249.48 to 322.82). The same columns in
  the other instances of the same memories have none. No shape of ``u_surv`` lies closer than 2.18 um to
  one of ``u_bank5`` on any layer, and nothing of the block's own lies in the gap except TopMetal1 straps
  (measured on the GDS). NW.b1 is a connectivity rule (n-wells of different nets), so the markers say
  that the deck took neighbouring columns for different nets there; why only near these back edges was
  not found. Not fixed; listed.
