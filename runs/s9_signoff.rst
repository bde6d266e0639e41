============================================================================
Run s9: make signoff on a clean checkout of f6a239d, with the ECO stage
============================================================================

Run s9 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit f6a239d, with ``build/``
linked to a new folder under ``/var/cache``, at 4 threads for the flow (``NUM_CORES``) and 7 for detailed
routing. It is the first clean run that takes the routed database through the timing ECO stage into
``final`` (``FINAL_FROM=eco``). Nothing was copied into its build folder and nothing was pulled during it.
It started at 18:14 and the base's sign-off ended at 22:25.

Stages
======

Times are the stage logs' elapsed times.

=================== ============ ======================================================================
stage               time         figures
=================== ============ ======================================================================
synthesis           55 s
floorplan           about 55 s
global placement    4 min 15 s   (3_1 and 3_3)
resize, detailed    3 min 4 s
placement
clock tree          7 min 34 s   ``flow/report_cts.tcl`` on its database: clock-pin slew 0.090 ns at
                                 typical on placement estimates, 3 gated groups over the report's own
                                 limit (see Open)
global route        1 h 13 min   setup -1.62 ns on the scaled estimate after repair; 26 memory pin
                    40 s         cells brought in front of the keep-out; hold -0.221 ns, then one hold
                                 repair round (96 endpoints) to +0.005 ns; 0 cells left behind a macro
detailed route      44 min 31 s  markers 23233 3364 2815 49 3 0; antenna rounds of 34 and 2
                                 violations, each routed to 0 markers; 4,754,106 um
ECO stage           62 min       on the routed database, extracted at sign-off's RC: setup -0.292 ns
                                 at slow (max RC), hold -0.040 ns at fast (min RC), 2 slew and 3
                                 capacitance pins. Hold in two rounds (26 and 1 delay cells), then
                                 buffers at ``_136572_/Y`` and ``hold27854/X``, which repair_design had
                                 left over the slew limit. 102 cells new, resized or moved; 183 nets
                                 routed again (3712 ... 0 markers, antenna rounds of 3 and 1 to 0).
                                 Extracted after the stage: setup +0.124 ns, hold +0.046 ns, 0 slew and
                                 0 capacitance pins; ``eco check: clean``
final, GDS          about 6 min
sign-off            44 min       with the revisions' layouts running beside it
=================== ============ ======================================================================

Global and detailed routing repeated run s8's figures exactly (s8 ran the same flow files at 80c6d85).

Sign-off of the base
====================

``signoff run signoff/ulrx_slice.toml``, both modes, three corners: **SIGNOFF FAIL**, 28 checks passed,
one failed, N/A frozen, rebuilt, levels, faults and record (16 figures written to ``runs/signoff.csv``).

The one failed item is ``electrical``'s ``pending/*``: "nothing fails under the pending row
``ulrx_slice:electrical:*``: remove the row". Every electrical item itself passed. The row named the slew
pin of s7, which the ECO stage's driver buffers took away; the pending list was not brought up to date
before the run. The row is removed in dc22c32, and ``signoff run`` was run again on s9's build at that
commit (below).

Figures of s9's sign-off (``build/signoff/ulrx_slice/report.json`` of the run):

======================== ===========================================================================
check                    figure
======================== ===========================================================================
setup                    +0.124 ns at slow in ``func`` (``u_eq.u_trellis.reference_q[15]`` into
                         ``g_lane[0].u_lane.bm1[6]``); +1.004 ns at typ, +1.402 ns at fast
hold                     +0.046 ns at fast in ``func`` (``u_ingress.wr_data[2]`` into
                         ``u_bank3.u_mem/A_DIN[2]``); +0.052 ns at fast in ``shift``
recovery, removal        +2.736 ns and +0.242 ns worst
slew, capacitance,       0 pins over at every corner in both modes; worst slew
fanout                   ``u_soft1.u_mem/A_DIN[4]`` 0.477 ns against 0.595 at slow, worst capacitance
                         ``u_bank9.u_mem/A_DOUT[41]`` 22.5 fF against 64, fanout 8 against 8
clocks                   clock-pin slew 142.37 ps at typical against 150; port registers 0.368 ns from
                         the mean at slow (``clk``), 0.011 ns (``clk_reg``)
routing                  0 violations, 0 shorts, 0 opens of 66,699 nets; 4,752,793 um; 478,665 vias;
                         TopMetal2 0 um
ir                       0.175% on VDD (2.09 mV), 0.122% on VSS
power                    66.42 mW on the workload at typ (clock 40.54 mW)
drc, lvs                 pass (590 rules of the kit's deck; the extra rules not run, see Open)
equiv                    7,403 registers, 68 outputs and 3,966 macro inputs equal to the synthesized
                         netlist
bench, gatesim           15 of 15, 22 of 22
coverage, mutants        lines 99.13%, branches 97.97%; mutants 96.7% (29 of 30) and 95% (19 of 20)
size                     104,157 synthesized cells (50,712 logic cells, 7,403 registers); 68,056
                         cells placed, 53.3% of the core
goals                    die 4,592,700 um2 against 4,592,700; lanes 4; burst pass overhead -2 cycles
======================== ===========================================================================

The surviving mutants are the two known ones (the -512 limit in ``rtl/chest_rotate.sv`` line 39 and
``u_eq.u_eq_reader.offered`` stuck at 1); the bench has no test that catches them yet.

``runs/s9_timing_base.txt`` has the two worst paths of each path group at each corner in both modes
(``scripts/timing_excerpt.py`` on this run's reports).

Sign-off run again on s9's build (s9r)
======================================

``signoff run signoff/ulrx_slice.toml -D work=<s9's build/flow> -j 4`` in the repository at dc22c32,
whose changes against f6a239d are run records, s9's rows in ``runs/signoff.csv`` and the pending list
without the electrical row (no flow, RTL, constraint or configuration file). It started at 22:25 and ended at 23:04 with **SIGNOFF PASS** (30 checks passed, N/A frozen, rebuilt,
levels and faults). Its figures are the same as s9's, and ``record`` compared them with ``runs/signoff.csv``
(18 of 18). The checks' lines as it printed them::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  crossings    8 of 8 items passed, 116 s
  PASS  antenna      1 of 1 items passed, 199 s
  PASS  grid         7 of 7 items passed, 208 s
  PASS  parasitics   3 of 3 items passed, 467 s
  PASS  electrical   19 of 19 items passed, 468 s
  PASS  slack        39 of 39 items passed, 508 s
  PASS  corners      12 of 12 items passed, 553 s
  PASS  coverage     3 of 3 items passed, 619 s
  PASS  placement    3 of 3 items passed, 664 s
  PASS  equiv        6 of 6 items passed, 665 s
  PASS  power        4 of 4 items passed, 744 s
  PASS  exceptions   3 of 3 items passed, 1432 s
  PASS  constrained  19 of 19 items passed, 1432 s
  PASS  clocks       16 of 16 items passed, 1432 s
  PASS  sdc          21 of 21 items passed, 1432 s
  PASS  lvs          12 of 12 items passed, 1614 s
  PASS  drc          3 of 3 items passed, 1668 s
  PASS  routing      6 of 6 items passed, 1682 s
  PASS  bench        15 of 15 items passed, 1682 s
  PASS  ir           2 of 2 items passed, 1799 s
  PASS  macros       15 of 15 items passed, 1857 s
  PASS  rtl          6 of 6 items passed, 1929 s
  PASS  gatesim      22 of 22 items passed, 2024 s
  PASS  mutants      2 of 2 items passed, 2267 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ulrx_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

So the base passes the sign-off command on s9's layout, but not from one ``make signoff``: the run at
f6a239d ended FAIL on the pending row, and no clean run has been made at dc22c32 or later.

Release bars on the base (run v1)
====================================

``signoff run signoff/ulrx_slice.toml --release -D work=<s9's build/flow> -j 4`` in the repository at
8903a17, started at 23:05: **SIGNOFF PASS** with the release bars, 30 checks passed, N/A frozen, rebuilt,
levels and faults (``report.json``: verdict PASS, release true, nothing left out). The command notes that
the kit's extra rules were not run, since this is a release of over 10,000 cells.

Own checks of the base
======================

In s9's ``make signoff``, after the command: scan-shift, reset-x, measure-layout and views pass;
eco-ready fails (the angle stage has room for 275 cells within 50 um against 300; the accumulate enable
388); test-scan-shift, test-reset-x, test-measure-layout, test-eco-ready and test-views pass.
test-flow-checks and test-eco-stage pass (each own check fails on its bad inputs).

ECO A on s9's base (``ulrx_slice-eco_a``)
=========================================

The revision's layout step counted 121 gates and 11 flops (12 changed registers) against s9's base
netlist. The layout added 148 cells (16 of them by its repair, 3 of those the fanout buffers of
``eco_a180325/Y``), moved 0 base cells and removed 35, and routed 259 nets, with antenna rounds of 3 and
then 0 violations. Its own ``signoff run`` (``signoff/ulrx_slice-eco_a.toml``): **SIGNOFF PASS**, 29 checks
passed, N/A lock (the copy has no lock to compare), rebuilt, levels, faults and record (its 16 figures were
written to the copy's ``runs/signoff.csv`` and then into this checkout's). Figures: setup +0.122 ns at slow,
hold +0.046 ns at fast, 0 slew, capacitance and fanout pins, frozen ports, pins, pin order and outline 0
changes, ``cells_added`` 148 against 300 and ``cells_moved`` 0 against 684, clock-pin slew 142.36 ps, port
registers 0.368 ns, 68,172 cells placed, 4,776,687 um of wire, IR 0.178%, 66.52 mW, bench 16 of 16,
gatesim 24 of 24, equivalence 7,414 registers. The checks' lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  placement    3 of 3 items passed, 144 s
  PASS  crossings    8 of 8 items passed, 145 s
  PASS  antenna      1 of 1 items passed, 252 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  grid         7 of 7 items passed, 346 s
  PASS  frozen       4 of 4 items passed, 380 s
  PASS  parasitics   3 of 3 items passed, 476 s
  PASS  electrical   19 of 19 items passed, 478 s
  PASS  slack        39 of 39 items passed, 482 s
  PASS  corners      12 of 12 items passed, 484 s
  PASS  bench        16 of 16 items passed, 557 s
  PASS  coverage     3 of 3 items passed, 723 s
  PASS  constrained  19 of 19 items passed, 749 s
  PASS  clocks       16 of 16 items passed, 749 s
  PASS  exceptions   3 of 3 items passed, 749 s
  PASS  sdc          21 of 21 items passed, 750 s
  PASS  routing      6 of 6 items passed, 1592 s
  PASS  macros       15 of 15 items passed, 1593 s
  PASS  power        4 of 4 items passed, 1656 s
  PASS  lvs          12 of 12 items passed, 1756 s
  PASS  ir           2 of 2 items passed, 1881 s
  PASS  drc          3 of 3 items passed, 1909 s
  PASS  rtl          6 of 6 items passed, 1928 s
  PASS  gatesim      24 of 24 items passed, 2022 s
  PASS  mutants      2 of 2 items passed, 2321 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ulrx_slice-eco_a: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``runs/s9_timing_eco_a.txt`` has its worst paths.
Its own checks after the command: scan-shift, measure-layout, views and reset-x pass.

ECO B on s9's base (``ulrx_slice-eco_b``)
=========================================

The revision's layout step counted 284 gates and 16 flops (41 changed registers) against s9's base
netlist, 300 cells from the cones. The layout's repair saw 64 endpoints on its estimate (the base's nets
on the ECO stage's SPEFs, the 449 new or rewired nets estimated, 149 of them dropped from the SPEFs) and
took them from -2.884 ns to +0.065 ns with 61 cells and 4 base cells resized; 361 cells added, 2 base cells
moved, 198 removed, 515 nets routed, antenna rounds of 9 and 1 violations to 0.

Its own ``signoff run``: **SIGNOFF FAIL**, 27 checks passed, failed slack and goals::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    7 of 7 items passed, 41 s
  PASS  crossings    8 of 8 items passed, 117 s
  PASS  bench        16 of 16 items passed, 157 s
  PASS  antenna      1 of 1 items passed, 226 s
  PASS  placement    3 of 3 items passed, 302 s
  PASS  coverage     3 of 3 items passed, 309 s
  PASS  frozen       4 of 4 items passed, 312 s
  PASS  grid         7 of 7 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 551 s
  PASS  electrical   19 of 19 items passed, 553 s
  FAIL  slack        38 of 39 items passed, 562 s
          fail setup/func/slow_1p08V_125C: -0.57873 ns (at least 0), u_eq.g_slot.slot_cycle[0]$_DFF_PN0_/Q to u_eq.u_est_reader.u_angle/angle[11]$_DFF_PN0_/D; 6 of 16544 endpoints miss, by 2.347 ns in all
  PASS  corners      12 of 12 items passed, 580 s
  PASS  equiv        6 of 6 items passed, 614 s
  PASS  clocks       16 of 16 items passed, 723 s
  PASS  constrained  19 of 19 items passed, 723 s
  PASS  exceptions   3 of 3 items passed, 723 s
  PASS  sdc          21 of 21 items passed, 724 s
  PASS  lvs          12 of 12 items passed, 1410 s
  PASS  power        4 of 4 items passed, 1594 s
  PASS  drc          3 of 3 items passed, 1657 s
  PASS  macros       15 of 15 items passed, 1705 s
  PASS  routing      6 of 6 items passed, 1895 s
  PASS  ir           2 of 2 items passed, 2014 s
  PASS  rtl          6 of 6 items passed, 2102 s
  PASS  gatesim      24 of 24 items passed, 2105 s
  PASS  mutants      2 of 2 items passed, 2372 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        5 of 6 items passed, 0 s
          fail cells_added: 361 (at most 300)
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ulrx_slice-eco_b (not signed off): 27 passed; failed: slack, goals; not applicable: lock, rebuilt, levels, faults, record

- Setup -0.579 ns at slow in ``func``, 6 of 16,544 endpoints, TNS -2.347 ns, from
  ``u_eq.g_slot.slot_cycle[0]`` into ``u_eq.u_est_reader.u_angle/angle[11]`` and ``[10]``. The path runs
  through three base fanout buffers (``fanout31075``, ``fanout31074``, ``sg13g2_buf_2``, on 100 to 101 fF),
  the resized ``_093164_`` (101 fF), ``fanout31061`` (``sg13g2_buf_2`` on 144 fF, 0.48 ns) and the new
  ``eco_b141492`` (``sg13g2_nor2_1``, fanout 8 on 59 fF, 0.77 ns of slew), then the 12-bit adder of the
  angle. The repair's estimate read +0.065 ns at its end, with its worst path from
  ``u_eq.u_eq_reader.sample_index[0]``; the slot-cycle path read better there than the routed wires give.
  The nets that gained the revision's loads are timed on placement estimates in the repair, and nothing
  times the revision again after its route. Next: extract the revision after its route and repair again
  on the extracted wires, as the base's ECO stage does.
- ``cells_added`` 361 against 300: 300 cells from the cones and 61 from the repair.
- Hold +0.044 ns, electrical (0 pins over), equivalence, frozen (``cells_moved`` 2 against 684), bench 16
  of 16, gatesim 24 of 24 and the rest pass.

``runs/s9_timing_eco_b.txt`` has its worst paths.
Its own checks after the command: scan-shift, measure-layout, views and reset-x pass.

Release bars on the revisions
=============================

``signoff run signoff/ulrx_slice-eco_X.toml -D base=<s9's build/flow> --release`` in each revision's copy
under s9's build, started at 23:18: ECO A **SIGNOFF PASS**, 30 checks passed (its figures now compared
with the copy's ``runs/signoff.csv``), N/A lock, rebuilt, levels and faults. ECO B failed slack with the
same -0.579 ns and goals on ``cells_added`` 361, and ended ``SIGNOFF FAIL ulrx_slice-eco_b (not signed off):
28 passed; failed: slack, goals; not applicable: lock, rebuilt, levels, faults``.

End of the run
==============

``make signoff`` ended at 23:56 with ``make signoff: failed: signoff eco-ready revisions`` (exit 1):
the base's verdict (the stale pending row), eco-ready, and ECO B's sign-off. It took 5 h 42 min.

Clock tree trial t11 on s9's placement
======================================

``flow/report_cts.tcl`` on s9's tree finds 3 gated groups over its 0.15 ns limit at slow
(``u_eq.g_rotator.u_rotator.g_stage[2]`` 0.165 ns, ``u_eq.u_trellis.g_staging[1]`` and ``[2]`` 0.160 ns).
Every one of the 66 gated groups is later than the ungated registers' mean, by 0.08 to 0.165 ns at slow:
the gate's own delay is not balanced by the tree builder. Run t11 built the tree again on s9's
``3_place.odb`` with ``CTS_ARGS`` adding ``-balance_levels`` to the flow's arguments. The tool printed
``[WARNING CTS-0132] -balance_levels is obsolete`` and the report's figures came out the same as s9's
(3 breaches, 2,964 clock buffers, 64,706 instances). Nothing was committed from it.
