=============================================================================
Runs t8 to t10: the ECO stage's last slew pin, and the revisions on s7's base
=============================================================================

Runs t8, t9 and t10 each start from a copy of run s7's ``build/flow`` (s6's routed database, s7's ECO stage,
final database and SPEFs) in a clone of ``main``. None of them is a clean run; they judge script changes
on a known layout while run s8 (a clean checkout, ``runs/s8_signoff.rst``) goes through the flow.

Run t8: the ECO stage with buffers at the drivers that repair leaves
====================================================================

Cause. In runs a12 and s7 both of the ECO stage's ``repair_design`` calls listed ``_136572_/Y`` over the
slew limit and left it there: ``sg13g2_nand3_1``, the kit's only NAND3, drives 191 fF of routed wire into
``u_store.g_select[1].data[47]``, so no resize exists, and the resizer did not buffer the net (its count
stayed at 2 after each call). The reason inside the resizer was not found.

Fix (80c6d85, then ``flow/limit_buffers.tcl`` in d2e6495). After the stage's last ``repair_design``, every
pin that ``report_check_types`` lists over a slew or capacitance limit is traced to the driver of its net,
and a ``sg13g2_buf_4`` at the driver's output takes every load, so that the gate drives a few micrometers
and the buffer the routed wire. A report line that can't be parsed, a pin that can't be found or a net
without one driver stops the stage.

``make -o build/flow/results/ihp-sg13g2/ulrx_slice/base/5_route.odb eco-stage`` at 80c6d85, 4 threads:

================================ =========================== ==========================================
figure                           s7's stage (72826a5)        t8 (80c6d85)
================================ =========================== ==========================================
slew pins after repair_design    2 (estimate)                2, then 0 after one ``eco_limit_1``
cells new, resized or moved      100                         101 (28 hold delay cells)
nets routed again                184                         186, to 0 router violations, 9 min 40 s
extracted setup at slow, max RC  +0.013 ns                   +0.013 ns
extracted hold at fast, min RC   +0.034 ns                   +0.034 ns
extracted slew, capacitance      2 and 0 violations          0 and 0 violations
================================ =========================== ==========================================

t8 went no further than the stage's own extraction and check (``eco check: clean``); sign-off of a base with
this stage is run s8's.

A bench of the proc on s7's routed database and SPEF (a script outside the repository, slow corner only)
found each violator by the report's name, brackets included, and stopped on an unknown pin. Antenna diodes:
the report counts them as fanout and sign-off does not (its note says so), so a driver over the fanout limit
by diodes only is left; the stage itself acts on slew and capacitance only.

Run t9: both revisions on s7's base
===================================

``make eco_a-layout`` and ``make eco_b-layout``, then ``make -o eco_X-layout eco_X-final`` and
``make eco_X-signoff``, in a clone at the commit named.

ECO A (9f354a8: ``eco/repair.tcl`` reads the base's SPEFs, ``flow/limit_buffers.tcl`` also for fanout, three
antenna rounds):

- Layout: 121 gates and 11 flops from the cones, 148 cells added (16 by the repair, 3 of them the fanout
  buffers of ``eco_a180325/Y``, 20 loads in 3 groups), 0 base cells moved, 258 nets routed again.
- Sign-off: slack 39 of 39, equiv, frozen, antenna pass. Electrical fails only on the base's
  ``_136572_`` (2.611 ns), which s7's base still has; the fanout pin of s7's ECO A is gone.
- An earlier t9 layout at d2e6495 (before the base SPEFs and the antenna rounds) added 148 cells too, and
  left 1 of 6 antenna nets after its one repair round (c4d419c's layouts now take up to three rounds).

ECO B (4f81c15: clock gate copies rewired, the base's SPEFs read for all base nets):

- Cause of s7's equivalence failure. ``flow/clock_gates.tcl`` copies each clock gate for its leaf clusters
  (``u_cell_leaf1``); the layout rewired the enable of ``u_eq.u_eq_reader.u_angle_gate.u_cell`` and of the
  estimator's reader's gate but not of their copies, so the angle bits behind the copies kept the base's
  enable. ``eco/copies.tcl`` (c4d419c) rewires every copy. The layout log names both copies.
- Cause of s7's setup (-2.289 ns): the revision's repair timed every net on placement estimates at the
  scaled RC, on which 8,403 base endpoints read below zero (worst -2.871 ns); ``repair_timing`` took the
  worst, a held base path, and never reached the angle adder. With the base's nets on the ECO stage's
  SPEFs (4f81c15) the repair saw 25 endpoints, all of the revision, and took them from -2.867 ns to
  +0.013 ns on its estimate.
- Layout: 300 cells from the cones (284 gates and 16 flops), 59 added by the repair, 359 in all against 300;
  1 base cell moved.
- Sign-off: equiv 6 of 6, bench 16 of 16, frozen, antenna, LVS, power (the workload now runs on the final
  netlist), IR, routing and macros pass. Setup fails at -0.628 ns at slow (10 endpoints, from
  ``u_eq.g_slot.slot_cycle[0]`` into ``u_eq.u_est_reader.u_angle/angle[11]``): the path runs through base
  fanout buffers whose nets gained the revision's loads, and those nets read the base's extracted wire
  without them. Electrical fails on the base's ``_136572_``.

Run t10: ECO B with the rewired nets estimated
==============================================

d9d855f leaves every net that the revision creates or rewires out of the base's SPEFs
(``flow/spef_drop_nets.py``), so that each is estimated with its new loads. t10 runs ECO B's layout,
final and sign-off on s7's base at that commit.

- Layout: 149 base nets dropped from the two SPEFs; the repair saw 65 endpoints and took them from
  -2.881 ns to +0.013 ns on its estimate; 361 cells added (300 from the cones), 2 base cells moved.
- Final and sign-off: not known. The run was in its final stage or sign-off when the machine was shut
  down, and its build folder and log were lost with it. No figure of t10 after the layout exists.

Figures of t8, t9 and t10 are from their logs as read during the runs; the logs and build folders were
lost with the machine, so the excerpts that this record would quote can't be attached.

What was not run
================

- No revision of t9 or t10 ran its own checks' sign-off as part of ``make signoff``; ``eco_X-signoff`` ran
  scan-shift, measure-layout, views and reset-x after the command, and their results are in
  ``build/signoff`` of each tree only.
- ``scripts/eco_count.py`` matches the revision's nets to the base's by their values on 16,384 random
  patterns. A net that is near-constant on those patterns could match a base net of another function. On
  s7's cone lists none of the 99 (ECO A) and 135 (ECO B) base pins that the new gates read has a
  near-constant value, but the count does not check this itself.
