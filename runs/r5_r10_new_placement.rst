=====================================================
r5 to r10: new floorplan cells, store select and tree
=====================================================

These runs took the fixes for sign-off run s1 to global route: the sample store's per-bank select and the
kept angle accumulators (RTL), keep-outs at every macro edge, read registers at the macros' data pins,
shared ties, chain ends off the bank read registers, clock gates copied by leaf group, and wire RC per
corner at global route. Each ran at 4 threads in its own work folder (``build/flow_rN``). Timing is
``flow/report_cts.tcl`` on placement parasitics after the tree, setup at slow and hold at fast.

Placement
=========

r5 placed the first version of the store change, r6 the kept ``smp_bank_read`` module that a review of
that change asked for (finding 24), and r10 the ingress change below. ``check_floorplan`` met every target
in all three, including the new ones::

  check_floorplan: ok no row within 3.78 um above or below or 3.84 um beside a macro
  check_floorplan: ok 896 macro data outputs, each with its fixed load within 67.6 um of the pin
  check_floorplan: ok 8 scan chains of 1044 1044 1044 1045 1044 1044 1045 71 registers, 0 to 6 on clk and 7 on clk_reg
  ties: 3803 pins on sg13g2_tiehi share 476 cells in place of 3803

======= ======================== ==================== ==================
run     netlist                  starting utilization area after gpl
======= ======================== ==================== ==================
r5      store select, first form 46.5%                2,148,271 um2
r6      store in kept modules    46.8%                2,162,179 um2
r10     and ingress table        47.1%                2,175,652 um2
======= ======================== ==================== ==================

Clock tree
==========

r5 and r6 built the tree with the committed ``flow/cts.tcl`` of run r2. Both stopped at a path that repair
itself had made: a string of ``rebuffer`` cells, all ``sg13g2_buf_1`` with one load each, 24 of them in r5
on ``u_chest.u_corr.sample_corr[5]`` and 35 in r6 on ``u_ingress.address_count[7]``, about 0.12 ns each::

     1    0.01    0.06    0.15    6.61 ^ rebuffer28322/X (sg13g2_buf_1)
     1    0.01    0.05    0.13    6.73 ^ rebuffer28321/X (sg13g2_buf_1)
     ...
     1    0.01    0.05    0.13   10.49 ^ rebuffer28288/X (sg13g2_buf_2)
                                 -0.95   slack (VIOLATED)

r7 used the gate copies of run c2 on r6's placement and met the same chain (25 cells, -0.76 ns). Setup
repair then runs without its rebuffering move (``SETUP_MOVE_SEQUENCE``), and r8 and r9 left no
``rebuffer`` cell. Their worst paths were real: from the ingress's head select through the multiply by 37
and division by 10 of ``burst_first_bank`` and ``burst_first_addr``, about 25 gates, into ``bank_count``
and ``address_count``. The ingress now selects among the 64 constant results (review finding 25), and r10
placed and clocked that netlist. r8 added ``-balance_levels`` to the tree builder and came out identical
to r9, so it was not kept.

======= ============ ========= ========= ========= ====================== ==============
run     tree         WNS (ns)  TNS (ns)  hold (ns) gated groups over 0.15 worst path
======= ============ ========= ========= ========= ====================== ==============
r5      r2's         -0.809    -4.42     +0.011    7                      rebuffer chain
r6      r2's         -0.950    -4.32     +0.027    12                     rebuffer chain
r7      gate copies  -0.76     --        +0.03     10                     rebuffer chain
r9      no rebuffer  -0.616    -2.60     +0.027    10                     ingress
r10     same         -0.019    -0.040    +0.029    6                      scan enable, SCE
======= ============ ========= ========= ========= ====================== ==============

In r10 the clock ``clk`` reaches its 7,310 registers at 3.371 ns mean at slow (2.940 to 3.656) and 1.755 ns
at fast. The port paths keep 0.063 ns of setup (``scan_mode`` into a reset pin) and 0.099 ns of hold. Six
gated groups are 0.151 to 0.167 ns from the ungated registers' mean, just over the report's 0.15 ns, for
example ``u_eq.u_trellis.u_w_gate`` at 0.167 ns, which was 0.60 ns in r2. ``make cts`` fails on them, and
they stay listed.

Global route
============

Global route now estimates the slow corner's wires at 1.63 times the platform's capacitance and 1.15 times
its resistance (``flow/layer_rc.tcl``, from run e1), so its figures are not comparable with r1 to r4's.
r7's global route (its rebuffer chain still in) had no overflow; repair inserted 6,322 buffers in 1,131
nets and ended at -2.499 ns, worst on the chained ingress path. r10's had no overflow either (24.1% of the
derated resources used, 6,059,412 um). Repair found 302 slew and 104 capacitance violations, inserted 379
buffers, resized 1,805 cells, and ended at -2.050 ns (TNS -234.2 ns) and -0.201 ns of hold::

  [INFO RSZ-0094] Found 4296 endpoints with setup violations.
       0* | ... |   -3.270 |     -814.5 |    -2430.2 |   4296 | u_eq.u_trellis.u_reference_gate.u_cell_leaf6/GATE
    5200* | ... |   -1.938 |     -417.1 |     -222.2 |   4296 | u_chest.entry_taps\[94\]$_SDFFCE_PN1P_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from the estimator's rotator (``u_chest.u_rotate.y[7]``) through about 4.5 ns of
adders into ``u_chest.entry_taps[94]``, and loses 1.8 ns on one net: ``_163258_`` (sg13g2_nand3_1, at
876, 695.5 um, just under the back edge of ``u_chan1``) drives ``_163260_`` at 891.8, 816.5 um, on the
other side of the macro, with 0.16 pF and a 2.19 ns slew. The placer split the estimator's logic around
``u_chan1``, and the net runs round the macro. Repair at global route sizes cells but no longer rebuffers,
and ``repair_design`` left this net. That is the first target of the timing ECO on the extracted layout.

This did not meet the aim of setup within 0.1 ns at global route. Detailed routing went ahead all the same
(run r11, a clean checkout of commit d9f0695), because the remaining paths are long wires that only the
extracted layout measures correctly and the ECO stage repairs on it.

What went unchecked
===================

r8 and r9 did not go past the tree. r10 was not routed in detail; r11 repeats its flow from a clean
checkout at 8 threads. The gated-group breaches were not tied to any failing path.
