=========================================
s2: make signoff on run r10's routed layout
=========================================

Run with ``make signoff FLOW_WORK=build/flow_r10 NUM_CORES=8 SIGNOFF_ARGS=--record`` on commit a0f5996's
Makefile (09:46 to 10:59). r10 was placed, clocked and routed globally at 4 threads from commit 8a2ddfb's
flow, and routed in detail at 8 threads (92 minutes with three antenna rounds, 0 router markers, 0
antenna violations, 4,675,566 um of wire). Its content stamps were renewed to the checkout before the run,
because the constraints (a flow-only bound on ``scan_mode``) and the pinned thread count had changed
since r10 was built, so make did not rebuild it. ``final`` took the routed database, since the timing
ECO's route does not converge (run e1). ``runs/signoff.csv`` holds the recorded figures.

Verdict::

  SIGNOFF FAIL ulrx_slice (not signed off): 25 passed; failed: drc, clocks; open: slack, electrical;
  not applicable: frozen, rebuilt, levels, faults, record

drc and clocks failed only on pending rows that no longer fail (NW.b1 and the port-register window),
which are now removed. Against s1:

======================== ============================== ==============================================
figure                   s1 (r2)                        s2 (r10)
======================== ============================== ==============================================
setup at slow            -2.852 ns, 276 endpoints       -0.655 ns, 9 of 16,465 endpoints, TNS -3.12 ns
hold at fast             -0.093 ns, 40 + 33 endpoints   -0.077 ns, 42 in func and 10 in shift
slew, capacitance        141 and 82 pins                2 and 5 pins, and scan_in[6] unbuffered
port registers           0.549 ns                       within the window (row removed)
clock-pin slew, typical  234.6 ps on 21 pins            162.45 ps on 9 pins
NW.b1                    521 markers                    0
power                    53.3 mW                        66.7 mW
standard cells           68,419                         64,633
======================== ============================== ==============================================

The worst setup path runs from ``u_chest.u_rotate.y[7]`` into ``u_chest.entry_taps[95]`` through the net
that global route already showed going round ``u_chan1`` (record r5 to r10). The worst hold path is
``u_comb.pin_addr[1]`` into ``u_soft1.u_mem/A_ADDR[1]`` at fast.

Passed: lock, design, size, structure, bench (15 of 15), placement, crossings, antenna, equiv, coverage,
parasitics, corners, grid, constrained, exceptions, sdc, lvs, macros, power, routing, ir, rtl, gatesim
(22 of 22), mutants, goals. The decks' extra rules and density were not run (``decks.extra_rules`` is
false).

Own checks, run by the same make: scan-shift, reset-x, measure-layout and views pass, and every test-*
target passes. eco-ready fails on two items: it counts the rotator's 22 gate copies as gates where it
expects 4, and the angle stage has room for 227 cells within 50 um against 300.

Not done: the ECO stage, a clean-checkout run in one go (r11 stopped at global route with GRT-0116,
overflow 1 in three grid cells), and the ECO revisions' layouts on this base.
