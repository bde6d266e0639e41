========================================================================
Runs s6 and s7: make signoff from a clean checkout, and the ECO stage's
========================================================================

Run s6: clean checkout of 6e4537e
=================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 6e4537e (TopMetal1 obstructed over
``u_chan0`` and ``u_chan1``, hold repaired again after the memory pin move), ``build/`` linked to a folder
under ``/var/cache``, started at 08:54. ``final`` took the routed database as it was (``FINAL_FROM=route``,
the default at that commit).

============================== ================================================================
stage                          s6 (figures from the stage logs)
============================== ================================================================
synthesis                      49 s
floorplan to clock tree        about 16 minutes; the tree stage 7 minutes 24 s
global route                   1 h 18 min 40 s, of which repair_timing 3,600 s; 0 overflow;
                               setup -1.630 ns (TNS -375.4 ns) on the scaled estimate, hold
                               +0.105 ns at the end of the repair
memory pin cells               26 brought in front, none left behind; hold then read -0.221 ns,
                               and the hook's second repair did not start (see below)
detailed route (7 threads)     23523 3325 2720 57 2 2 0 markers, then four antenna rounds to 0
                               markers and 0 antenna violations; 1 h 0 min 5 s; 4,748,578 um
sign-off                       SIGNOFF FAIL: 27 passed; failed slack; electrical open
============================== ================================================================

The detailed route repeated run a12's marker counts exactly (a12 is s5's tree with the same obstruction),
and its fifth iteration took seconds: review row 31 is closed by the obstruction.

Sign-off (``runs/signoff.csv`` was renewed by this run, then by s7):

- Setup met at every corner: +0.041 ns at slow. The setup pending row failed as one under which nothing fails.
- Hold -0.067 ns at fast_1p32V_m40C (4 endpoints, worst ``u_ingress.wr_data[5]`` into
  ``u_bank3.u_mem/A_DIN[5]``) and -0.023 ns at typ (1 endpoint).
- Electrical: 3 slew pins at slow, worst ``_136572_/Y`` (``sg13g2_nand3_1`` on 191 fF into
  ``u_store.g_select[1].data[47]``) at 2.595 ns against 2.507, and 2 capacitance pins (``place22050/X``
  639.1 fF, ``u_store.g_read[1].u_read/place23628/X`` 617.2 fF, against 600).
- Passed: lock, design, size (50,712 cells besides buffers and ties), structure, bench 15 of 15, crossings,
  equiv, placement, coverage (99.1% of lines, 98.0% of branches), antenna, parasitics, corners, clocks
  (clock-pin slew 147.12 ps at typical against 150; port registers 0.370 ns from the mean), constrained,
  exceptions, sdc, grid, power (66.39 mW), routing (0 violations, 0 shorts), ir (0.175% on VDD), lvs, drc,
  macros, rtl, gatesim 22 of 22, mutants (96.7% and 95%), goals.
- Own checks: scan-shift, reset-x, measure-layout (65,790 standard cells, 53.0% of the core) and views
  pass; eco-ready fails on the room within 50 um of the angle stage (276 cells against 300); the test-*
  targets that ran before the record was taken passed.
- Revisions at this commit: ECO A's layout stopped at "the accumulate enable feeds 0 scan inputs" (the
  base's hold repair puts buffers on scan paths; fixed in 36e7445 by ``eco/scan.tcl``). ECO B reached a final
  database and GDS and was in its sign-off when this was written.

The hold repair after the move did not start because commit 6e4537e repaired again only where the move made
hold worse than before it, and the estimate already read -0.221 ns before the move (after the incremental
route and antenna repair that follow the stage's repair). Commit 094040f repairs whenever the estimate is
below zero; on a12's database that took -0.221 ns to -0.000 ns in two short rounds. No clean run has
used it yet.

Run s7: s6's routed database through the ECO stage
==================================================

s7 is not a clean run. It is a clone of ``main`` with s6's ``build/flow`` copied in and
``make -o build/flow/results/ihp-sg13g2/ulrx_slice/base/5_route.odb signoff SIGNOFF_ARGS=--record``, so that
it starts from s6's routed database and runs the timing ECO stage (``FINAL_FROM=eco``, the default since
36e7445), ``final``, the whole sign-off, the own checks and both revisions. The stage ran at 72826a5; the
sign-off and the revisions at 7f21dac's pending rows and 72826a5's scripts.

- A first attempt at 36e7445 was stopped in the stage's route to take the 20% slew and capacitance margins
  (ad76b63). The second stopped at DPL-0033: the repair had resized ``u_store.g_read[8].u_read/data[45]``,
  a FIRM read register, over an antenna diode. 72826a5 legalizes resized FIRM registers too.
- The stage: 67 buffers in 51 nets and one resize for slew and capacitance, 28 hold delay cells in two
  rounds, 100 cells new, resized or moved, 184 nets routed again to 0 markers; on its own extraction setup
  -0.300 to +0.013 ns and hold -0.067 to +0.034 ns; its check clean.
- Sign-off: **SIGNOFF FAIL, 28 passed; failed: electrical only.** Slack passed all 39 items: setup
  +0.013 ns at slow, hold +0.034 ns, every corner in ``func`` and ``shift``. Electrical: 2 slew pins at
  slow, ``_136572_/Y`` 2.611 ns and ``u_store.g_select[1].data[47]/D`` 2.614 ns against 2.507, the same net
  as in s6. Capacitance passed. Every other check passed as in s6 (power 66.41 mW, wire 4,746,700 um).
- The stage's repair_design with a 20% slew margin did not take this net (its count stayed at 2 slew
  violations before and after). The cause was not found in this session; the next step is to size up or
  buffer the driver of every pin still over the slew limit after the stage's repair, by name, and to read
  why the resizer passes it.
- Own checks: scan-shift, reset-x and measure-layout pass; eco-ready fails as in s6. The rest were still
  running when this was written.
- ECO A on s7's base (scripts of f125c7f): 121 gates and 11 flops, stitched after ``u_comb.acc_valid``
  through the base's scan hold buffers, 13 repair cells, 145 cells added, 0 base cells moved. Its sign-off:
  slack 39 of 39, frozen, bench 16 of 16 and equiv pass; electrical fails on the base's ``_136572_`` and on
  ``eco_a180325/Y`` with fanout 20 against 8. The lock is N/A there, since the revision is signed off in
  its patched copy under ``build/``.
- ECO B on s7's base: 349 cells added (300 of the revision and 49 of the repair, against 300) and one base
  cell moved; sign-off fails setup at slow (-2.289 ns, ``u_eq.g_slot.slot_cycle[0]`` into
  ``u_eq.u_est_reader.u_angle/angle[11]``, 20 endpoints), electrical as the base, and **equiv**: 12 of 7,419
  registers' next states differ from the synthesized netlist of the patched RTL
  (``u_eq.u_eq_reader.u_angle.angle[6]``, ``[10]``, ``[11]`` and others). ECO B's layout script does not build
  the function that synthesis builds; this is open.

Where the records are
=====================

The sign-off reports were read in the runs' own ``build/signoff`` folders (not committed). The table in
``runs/index.rst`` and the README's targets take their figures from here.
