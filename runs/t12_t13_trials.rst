=====================================================================
Trials t12 and t13: ECO B's timing stage, and late gated clock groups
=====================================================================

Both trials start from run s9's build (clean checkout of f6a239d, ``runs/s9_signoff.rst``) and were
run at commit 26cc629 with the changes named below, each in a folder of its own under ``/var/cache``.
Trial t12 is recorded below t13.

Trial t13: late gated groups measured again after each move (third attempt)
============================================================================

Cause
-----

``flow/report_cts.tcl`` on s9's tree finds 3 gated groups over its 0.15 ns limit at slow
(``u_eq.g_rotator.u_rotator.g_stage[2]`` 0.165 ns, ``u_eq.u_trellis.g_staging[1]`` and ``[2]`` 0.160 ns).
``flow/cts.tcl`` measures the groups once, right after the tree is built, and moves the clock pins of
each group's gates up the tree when the group is more than 0.15 ns late. In s9 it moved two groups
(``g_stage[3]`` at 0.186 ns and ``g_staging[0]`` at 0.152 ns). The three that the report names read
0.147 to 0.149 ns at that point (t13's first round, below), so they were left, and ended 0.011 to 0.016 ns
later on the tree's final database.

Change tried
------------

The measure and the moves in ``flow/cts.tcl`` as a loop of up to three rounds, each measuring every
group again after the last round's moves, with a limit of 0.13 ns in place of 0.15 ns, to keep 0.02 ns
for the drift between this step and the report. Nothing else changed: the tree was built again on s9's
``3_3_place_gp.odb`` with ``do-3_4_place_resized do-3_5_place_dp do-3_place do-cts`` (8 min 21 s for the
tree), and ``make cts`` then ran the report on its database.

Result
------

It made things worse. The three rounds moved 256 gates of 26 groups:

- round 1 moved 10 groups, 85 of them ``u_dec.u_acs.u_metric_gate``'s copies (0.141 ns late);
- round 2 found 5 groups late that had been within the limit in round 1 (``u_dec.u_survivor.u_word_gate``
  0.156 ns, ``u_eq.u_trellis.u_bank_gate`` 0.155 ns), and moved them;
- round 3 found 11 more, the combiner's gates among them at up to 0.196 ns, several of which could not
  move (``u_comb.u_held_gate``: 0 of 2 gates, every net above at the fanout limit).

The report on t13's tree: 10 breaches against s9's 3, the largest offset 0.235 ns
(``u_comb.u_acc_energy_gate`` now early by 0.235 ns), ``u_dec.u_bits.u_low_gate`` 0.197 ns late with a
0.568 ns range inside the group, and setup at slow -0.068 ns on placement estimates (s9's tree: 3 breaches,
-0.07 ns at the tree stage). Clock-pin slew stayed within its limit (0.093 ns at typical).

Diagnosis: a gate whose clock pin moves up one level adds its load to a net that also drives other
branches. Each round therefore delays the sibling branches under that net, which makes other groups late
or, where a moved gate now sits one level higher than its leaves need, early. Moving clock pins after
the tree is built cannot balance the gate's own delay; the tree builder would have to see each gate's
delay as part of its sinks' insertion delay. The change was not committed. The pending row
``cts_report`` keeps s9's figures with three recorded attempts: c2 (gates copied by leaf cluster), r4
(clock pins tapped earlier), t13 (this trial).

Trial t12: the timing ECO stage on ECO B's routed layout
========================================================

Cause
-----

Run s9's ECO B failed setup at sign-off by -0.579 ns at slow (6 endpoints from
``u_eq.g_slot.slot_cycle[0]`` into ``u_eq.u_est_reader.u_angle/angle[11]``), where the layout's own repair
had read +0.065 ns: that repair times the nets that gained the revision's loads on placement estimates,
and nothing repaired the revision again once it was routed.

Change tried
------------

The base's timing ECO stage (``mk/eco_stage.mk``: extraction at sign-off's RC, repair, a route of the
changed nets, extraction again and its checks) on s9's routed ECO B layout, with the stage's variables
pointed at the layout's database (``make eco-stage -o LAYOUT RESULTS=... REPORTS=... ECO_STAGE_WORK=...``)
and a hold margin of 0.02 ns, since the base's stage left its own endpoints at +0.046 ns and a 0.05 ns
margin would put delay cells on base paths that the revision does not touch. Four threads, 62 minutes.

Result
------

- Extracted before: setup -0.579 ns (TNS -2.347 ns) at slow, hold +0.044 ns at fast, 0 slew and 0
  capacitance pins: the same figures as s9's sign-off of the revision.
- Repair: 4 buffers from repair_design, then 16 buffers, 15 cells sized up and pins swapped on 8 cells
  from repair_timing; +0.060 ns on the stage's estimate. No hold delay cell. 31 cells new, resized or
  moved, 55 nets to route again.
- Route, first attempt: stopped after 20 minutes at DRT-0206, ``eco_b_net056731 1 pin not visited``: the
  driver ``eco_b141511/Y``'s net had kept its wire, since the stage took out the wires of new, resized
  or moved cells only, and a pin swap moves none. Second attempt, with that net named: 1220, 1041, 1054,
  9, 0 markers; one antenna violation, repaired and routed again (23, 3, 3, 0); 0 antenna violations.
- Extracted after: setup **+0.130 ns**, hold +0.045 ns, 0 slew and 0 capacitance pins; ``eco check:
  clean``.

Commit dc4ae56 runs the stage on each revision's layout in ``make signoff-revisions``. Commit 03b3ef7
(``flow/eco.tcl``) takes out the old and new nets of every pin that the repair connected to another net,
so that a swap no longer costs a failed attempt; run s9's base stage swapped no pins, so the base's nets
to route are unchanged by it.

Trial t12b: the same stage with that change, on the same input (t12's extraction reused): 31 cells new,
resized or moved and 38 reconnected in place (the swapped cells and the loads of the new buffers), 65 nets
to route. One attempt: 1022, 4, 0 markers, then antenna rounds to 0. Extracted after: setup **+0.132 ns**,
hold +0.044 ns, 0 slew and 0 capacitance pins, ``eco check: clean``; 37 minutes against t12's 62.

The revisions' sign-off with the stage is run r12, at dc4ae56 (before the pin-swap change).
