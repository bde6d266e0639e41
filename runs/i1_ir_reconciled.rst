=====================================================================
Run i1: the flow's IR report and sign-off's, reconciled step by step
=====================================================================

The flow's final report (``6_report.log``) gave a worst static drop of 4.31% on VDD and 3.05% on VSS on
s12's layout, and sign-off gave 0.175% on the same layout. Run i1 repeats the flow's analysis on the base's
final database of run s13 and changes one assumption at a time, in the order feed model, power and
activity, corner and voltage, until it matches sign-off's own analysis with the chip's feed points.

Method
======

``scripts/ir_study.tcl`` runs OpenROAD's static analysis (``analyze_power_grid``) on the final database
with its SPEF, under one set of assumptions:

- feed model: the flow's default (``BUMPS``, a bump array generated on TopMetal1), every node of the
  TopMetal1 straps (``FULL``, the feed that sign-off took up to release 1.0), or the chip's feed points,
  one TopVia2 at each crossing of a TopMetal2 strap with a TopMetal1 strap of the same net
  (``signoff/ulrx_slice.feeds.toml``, written by ``scripts/feed_points.tcl``);
- power: the flow's vectorless activity, which OpenSTA propagates from its default input activity, or
  sign-off's power of each instance over the workload's busy window (``power/instances.tsv`` of a sign-off
  run, converted by ``scripts/ir_inputs.py``);
- corner and voltage: the Liberty corner and the supply of the analysis.
- layer resistances: the database's, or the kit's sheet and via resistances from its technology LEF.

Each step is run with ``IR_*`` set as in the table and ``openroad -threads 2 -exit scripts/ir_study.tcl``,
on the final database of run s13 (``6_final.odb`` and ``6_final.spef``, MD5 in ``runs/s13_signoff.rst``).
The sign-off rows are ``signoff run --only power,ir`` with copies of ``signoff/ulrx_slice.toml`` that change
only ``[power]`` as stated, and the base's own sign-off in s13.

Steps
=====

========= ============ ============ ================================ ============= ================= =================
step      feed         resistances  power                            corner, volts VDD worst         VSS worst
========= ============ ============ ================================ ============= ================= =================
flow      bumps        database     vectorless, 267 mW               slow, 1.2 V   51.7 mV, 4.31%    36.6 mV, 3.05%
s0        bumps        database     vectorless, 266 mW               slow, 1.2 V   48.3 mV, 4.02%    30.9 mV, 2.57%
s1        chip's       database     vectorless, 266 mW               slow, 1.2 V   48.6 mV, 4.05%    30.9 mV, 2.57%
s1f       TopMetal1    database     vectorless, 266 mW               slow, 1.2 V   48.3 mV, 4.02%    30.9 mV, 2.57%
s2        chip's       kit          vectorless, 266 mW               slow, 1.2 V   13.2 mV, 1.10%    12.2 mV, 1.01%
s4        chip's       kit          sign-off's, busy window, 101 mW  fast, 1.32 V  21.1 mV, 1.60%    19.6 mV, 1.48%
========= ============ ============ ================================ ============= ================= =================

The first row is the flow's own report in ``6_report.log`` of s13, the same figures as s12's. Our s0 takes
the same feed, database and activity and gives 4.02% and 2.57%. The flow's call runs with its slow and fast
corners defined and reports its corner as ``slow``. The remaining difference was not traced.

These are the tool's lines of s0 and s2 for VDD::

  s0  Total power      : 2.66e-01 W        s2  Total power      : 2.66e-01 W
      Average IR drop  : 5.10e-04 V            Average IR drop  : 1.01e-03 V
      Worstcase IR drop: 4.83e-02 V            Worstcase IR drop: 1.32e-02 V
      Percentage drop  : 4.02 %                Percentage drop  : 1.10 %

What each step shows
====================

Feed model. The chip's feed points (s1) and every node of the straps (s1f) give what the flow's bump array
gives, within 0.3 mV. The TopMetal1 straps are 2.2 um wide at 0.021 ohm a square, so a strap carries its
share of the block's current between two feed points 75.6 um apart with well under 1 mV. The feed model is
not the cause of the flow's figure.

Resistances. The database's Metal1 has 1.367 ohm a square, ten times the kit's 0.135, and its vias 2 ohm
against the kit's 20. The platform's ``set_layer_rc`` writes them from its timing resistance per um of a
minimum-width wire, which is right for a 0.16 um signal wire and wrong for a 0.44 um rail. With the kit's
values (s2) the drop falls from 48.3 to 13.2 mV at the same power. Sign-off takes the kit's values.

Activity. The flow's vectorless activity gives 266 mW at slow, four times the workload's. OpenSTA
propagates its default input activity through the estimator's solver (``u_chest.u_solve``), whose
multiply-accumulate then toggles far more than it does in the workload. The drop in every step above is
worst at the same place, the Metal1 rails at x = 858 to 883 um, y = 559 um, under the solver, between the
VDD stacks at x = 816.5 and 892.1 um.

Busy window and corner. Sign-off's own instance powers over the busy window at fast are 101 mW (s4). In
our analysis the spot under the solver still gives 21.1 mV on VDD and 19.6 mV on VSS. Sign-off's run with
the same instance powers, feed points, kit resistances and supply gives 1.41 mV on VSS, and 1.17 mV at
the node that is worst in s4 (``_132995_``). Its script is the command's and was not examined further, so
the difference between our last step and sign-off's figure is not explained. It is listed.

Sign-off at each corner
=======================

``signoff run --only power,ir`` over the busy window with the chip's feed points, at each corner. The
drop is given as a share of the corner's own supply.

=================== ========== ================== ================== =====================================
corner              power      VDD worst          VSS worst          run
=================== ========== ================== ================== =====================================
slow, 1.08 V        65.5 mW    1.85 mV, 0.171%    1.13 mV, 0.105%    i1, copy with ``corner`` slow
typical, 1.20 V     80.8 mW    2.09 mV, 0.174%    1.25 mV, 0.104%    i1, copy with ``corner`` typical
fast, 1.32 V        101.0 mW   4.43 mV, 0.336%    1.41 mV, 0.107%    s13, the base's sign-off
=================== ========== ================== ================== =====================================

At typical over the window, the block's own pins as feed (a copy of the configuration before the feed
points, run b1's window) give 2.09 mV (0.174%) on VDD and 1.25 mV on VSS, the same as the chip's feed
points, so the feed model changes nothing in sign-off's analysis either. Over the whole workload at
typical the power is 66.22 mW, against s12's 66.42 mW on the three-block workload.

Whole workload at fast (run i2)
===============================

Run i2 took the remaining case: the whole workload at fast. A copy of ``signoff/ulrx_slice.toml`` at
bcb0f0c with ``from_ns`` and ``to_ns`` taken out (``corner`` stays fast_1p32V_m40C) ran ``signoff run
--only power,ir -j 4`` on s13's final database (``-D work=`` s13's flow folder), and ``make em`` read its
segment currents::

  PASS  power  81.81 mW on the run test=workload, mode func, corner fast_1p32V_m40C
  PASS  ir     drop/VSS 0.12765 % (at most 2), 1.69 mV at clkbuf_0_u_eq.u_trellis.reference_clk_leaf30 (820.56, 1017.21)
               drop/VDD 0.1797 % (at most 2), 2.37 mV at clkbuf_6_44_0_clk_regs (1846.8, 287.787)
  em_check: worst ratio 0.2586 on Metal1
  em_check: pass

=================== ========== ================== ================== =====================================
fast, 1.32 V        power      VDD worst          VSS worst          run
=================== ========== ================== ================== =====================================
busy window         101.0 mW   4.43 mV, 0.336%    1.41 mV, 0.107%    s13, the base's sign-off
whole workload      81.8 mW    2.37 mV, 0.180%    1.69 mV, 0.128%    i2
=================== ========== ================== ================== =====================================

As at typical, VSS is worse over the whole workload than over the window (0.128% against 0.107%), at the
same clock leaf of the equalizer's gated reference clock. The largest drop of either rail in any of the
runs is still VDD's 0.336% over the window at fast, which is the figure that doc/integration.rst gives the
chip. The run was made on s13's layout, before the soft buffers' gap (review row 33); it was not repeated
on the new layout.

