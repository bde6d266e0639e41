===============================================================
s14: the base with the soft buffers' gap, from a clean checkout
===============================================================

Run s14 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of b094ee8, the commit that puts
``u_soft0`` and ``u_soft1`` 1.92 um apart (review row 33), from 07:30 on 2026-12-26 with ``build/`` under
``/var/cache``. Every stage of the base ran from synthesis.

Flow
====

=================== ========= ===============================================================================
stage               ended     figures (logs of the stage)
=================== ========= ===============================================================================
synthesis           07:33
floorplan           07:35     feed points written again from it are byte for byte the committed file
placement           07:45     ``check_floorplan``: all targets met, "15 macros at least 1.80 um apart"
clock tree          07:55
global route        08:50     0 overflow, 5,992,293 um; worst setup after its repair -1.62 ns (estimate)
detailed route      09:30     markers by iteration 23667 3601 2726 88 17 16 16 0; antenna rounds 26, then 3,
                              then 0 net violations; 4,755,052 um, 478,640 vias
timing ECO stage    10:23     extracted slow setup -0.696 to +0.063 ns, fast hold -0.144 to +0.044 ns;
                              "eco check: clean"
final, GDS          10:24
=================== ========= ===============================================================================

MD5 of the results::

  113d7c7120745ea2d0b6afa7242a295c  5_route.odb
  7337c346345884981e6d7a6da9dfadf5  6_final.odb
  5b777ee517b2329c98d126f9ee007836  6_final.def
  e71dd00e4d197ded12681d5f29fd98e2  6_final.v
  864181334a438242894e832edcc258dc  6_final.gds

The layout picture is ``s14_routed.png`` (3 um a pixel, ``flow/picture.tcl``), also in
``doc/images/routed_small.png``.

Sign-off of the base
====================

The command started at 10:24. Its worst paths are in ``s14_timing_base.txt``: setup at slow +0.0325 ns
(``smp_tag[6]`` to ``u_ingress.entry_tag[6]``, an input port path; s12's worst was +0.124 ns inside the
equalizer), +0.930 at typical and +1.384 at fast; hold +0.0445 ns at fast in ``func``; ``shift`` setup
+2.782 ns at slow.

The clocks check failed::

  FAIL  clocks       14 of 16 items passed, 2784 s
          fail slew/func/typ_1p20V_25C: 196.03 ps (at most 150), u_eq.u_channel.tail_i[1]$_DFF_PN0_/CLK; 4 of 7403 pins over
          fail slew/shift/typ_1p20V_25C: 196.03 ps (at most 150), u_eq.u_channel.tail_i[1]$_DFF_PN0_/CLK; 4 of 7403 pins over

An OpenSTA run of ours on the final database with the flow's extraction at typical gives the four pins:
``u_eq.u_channel.tail_i[1]`` and ``head_i[25]`` at 197 ps, ``u_store.read_issued[2]`` and ``[5]`` at 183
and 180 ps. The first two are on ``clknet_1_0_0_u_eq.u_channel.sum_clk_leaf16``, whose buffer sits at
(1142, 979) um north of ``u_chan0`` while the two registers lie in the estimator island south of it; the
other two are on ``clknet_6_61_0_clk_regs``, driven from (2316, 1111) under ``u_surv``, with the
registers in channel N at y = 1478 and 1504 um beyond ``u_surv`` and ``u_bank5``. The sinks were already
there at the clock tree (``4_cts.odb``). On the stage's slow extraction the same pins read 245 to 250 and
220 to 226 ps. Fix: review row 34, run s15.

Other checks of the command by 11:20: lock, design, size, structure, crossings, antenna, grid, coverage,
parasitics, equiv, electrical, slack, corners, placement, lvs, routing, bench, exceptions, constrained and
sdc passed.

Own checks of the base, run by hand beside the command (``make CHECK`` in the clone, one after another):

========================= ======== ===============================================================
check                     result   figure
========================= ======== ===============================================================
measure-layout            pass
scan-shift                pass
views                     pass
eco-ready                 fail     3,766 um2 free near the angle stage, 218 cells against 300 (275 in
                                   s9 to s13); 369 at the accumulate enable
reset-x                   pass
test-measure-layout       pass
test-eco-ready            pass
test-views                pass
test-scan-shift           pass
test-reset-x              pass
test-flow-checks          pass     every case, ``floorplan_macro_space.tcl`` among them ("u_soft0.u_mem and
                                   u_soft1.u_mem are 0.00 um apart")
test-eco-stage            pass
test-em                   pass
========================= ======== ===============================================================

The kit's deck in the command's DRC, from its reports as the parts ended: the main deck's back end
(``back.lyrdb``) has no marker, so the 101 M1.b markers of s13 at the soft buffers are gone; the wells
part (``wells.lyrdb``) has 516 NW.b1 markers, the bands along the back edges of ``u_surv`` and ``u_bank5``
that s13 had, and not the two at the soft buffers; the front end and extra parts 1, 2, 3 and 5 have none.

Revisions
=========

Both started at 10:24 on this base. ECO A's layout ended ("107 gates and 11 flops added", "133 cells
added, 0 base cells moved, 36 removed"); ECO B's was still routing. Both were stopped at 11:19, because
the clocks fix changes the base's final database that they start from.

The command ended at 13:07::

  PASS  drc          3 of 3 items passed, 9778 s
  SIGNOFF FAIL ulrx_slice (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

``deck``: "ran 862 KLayout rules". report.json: power 101.63 mW over the busy window at fast, drop 1.865 mV
(0.141%) on VDD, setup +0.032484 ns, hold +0.0445 ns, 4,754,028 um of wire. ``make em`` on its IR files:
pass, worst Metal1 0.30 of its limit. The run rewrote runs/signoff.csv in its clone; rows of a
run that failed are not taken into the repository, which keeps s12's.

