==================================================================
Runs r12 and r13: the ECO revisions with the timing ECO stage
==================================================================

Both runs take run s9's base (clean checkout of f6a239d, ``runs/s9_signoff.rst``) as the frozen base, with
``ECO_BASE_WORK`` pointed at s9's build folder. Run s10, a clean ``make signoff`` started at the same time,
rebuilds that base from 26cc629; its record is ``runs/s10_signoff.rst``.

Run r12: ``make signoff-revisions`` at dc4ae56
===============================================

A clean clone of dc4ae56, the first commit that runs the timing ECO stage (``mk/eco_stage.mk``) on each
revision's routed layout before its final database (trial t12 in ``runs/t12_t13_trials.rst``). Both
revisions from patch to sign-off and own checks, side by side at 4 threads each, without ``--record``.

ECO A
-----

- Layout as in s9 (148 cells added, 0 moved). Stage: extracted setup +0.122 ns and hold +0.046 ns before;
  ``repair_design`` at the stage's 20% margins put 4 buffers on 3 nets, nothing else changed; 7 nets routed
  (1072, 989, 989, 0 markers; one antenna round, 22 then 0). Extracted after: setup +0.124 ns, hold
  +0.046 ns, ``eco check: clean``. ECO B's stage put the same 4 buffers on the same 3 nets: base nets that
  the base's stage left between 80% and 100% of a limit.
- Sign-off: ``SIGNOFF FAIL ulrx_slice-eco_a (not signed off): 29 passed; failed: record``. Every check of
  the layout passed (slack 39 of 39, setup +0.124 ns at slow, hold +0.046 ns, frozen 4 of 4, goals 6 of 6,
  equivalence, LVS, DRC, routing, bench 16 of 16, gatesim 24 of 24). The record failed on
  ``excepted_endpoints: 7632, recorded as 7630``: the committed rows are s9's, and the stage's 4 buffers
  add two endpoints under an exception. The rows are renewed only by a run with ``--record``.
- Own checks: scan-shift, measure-layout, views and reset-x pass.

ECO B
-----

- Layout bit for bit the same as s9's (the same MD5 for its routed database), and the stage's routed
  database bit for bit the same as trial t12's: setup -0.579 ns before, +0.130 ns after, hold +0.045 ns,
  ``eco check: clean`` after a first route attempt stopped at DRT-0206 on ``eco_b_net056731``.
- Sign-off: ``SIGNOFF FAIL ulrx_slice-eco_b (not signed off): 24 passed; failed: routing, lvs, parasitics,
  slack, record; open: goals``.

  - routing, LVS and parasitics: 6 opens, ``u_eq.est_symbol[0]`` and ``[1]`` on ``_109618_`` pins A and B,
    and ``net31040``, ``eco_b_net056805`` and ``eco_b_net056802`` on ``eco_b141604`` pins A1 and A2. These are
    pins that the stage's repair swapped: each net kept its old wire, which ends on the pin that the swap
    gave to the other net. The router's own connectivity check and the stage's check (markers, nets
    without wires, slack) did not see them; sign-off's routing and LVS checks did, and so did the
    project's measure-layout and views (``6 drivers with loads lack parasitics``).
  - slack: setup +0.130 ns; the only failed item was the pending row for ECO B's setup, which had nothing
    left to cover.
  - goals: 381 cells added against 300 (the pending row).

The fix is commit 03b3ef7 (``flow/eco.tcl``): the old and new nets of every pin that the repair connected
to another net are taken out and routed again (trial t12b).

Run r13: ECO B with the pin-swap fix
====================================

A clean clone of 50be8be (03b3ef7 plus records). The revision's layout was not run again: r12's routed
layout is the same file as s9's and t12's (same MD5), and ``eco/eco_b/layout.tcl`` did not change between
dc4ae56 and 50be8be. Its stage result is trial t12b's (the stage of 03b3ef7 on that same layout). The copy
was synchronized at 50be8be (``make eco_b-src``), then the final database and GDS (``do-6_report
do-gds``), then ``make eco_b-signoff``.

- Sign-off: ``SIGNOFF FAIL ulrx_slice-eco_b (not signed off): 27 passed; failed: slack, record; open:
  goals``. Routing, LVS and parasitics now pass: no opens. Slack: setup **+0.132 ns** at slow, hold
  +0.044 ns; the one failed item was the same stale pending row as in r12, removed in af47e62. Record:
  the committed rows are s9's (setup -0.579 ns). Goals: 381 cells added, under its pending row.
- Own checks: scan-shift, measure-layout, views and reset-x pass.

With the stale row removed (af47e62), ``make eco_b-signoff SIGNOFF_ARGS=--record`` ran again on the same
database: ``SIGNOFF OPEN ulrx_slice-eco_b (not signed off): 28 passed; open: goals; not applicable: lock,
rebuilt, levels, faults, record``. The one open item is ``cells_added: 381 (at most 300)`` under its
pending row; cells moved 3, equivalence with the patched RTL (7,419 registers), frozen 4 of 4, bench 16 of
16, gatesim 24 of 24. Own checks pass. Its figures replace ECO B's rows in ``runs/signoff.csv``.

ECO A with the pin-swap fix (trial t14 and r13)
================================================

Trial t14 ran the stage of 03b3ef7 on r12's ECO A layout (the same file as r12 used). It found the same 4
cells new (``repair_design``'s buffers), 6 cells reconnected in place (their loads) and the same 7 nets to
route; the route went 1072, 989, 989, 0 markers as in r12, and the extraction after read setup +0.124 ns and
hold +0.046 ns, ``eco check: clean``. Its routed database is not the same file as r12's (the MD5s differ),
so ECO A's final database and sign-off were made again from t14's, in r13's folder at af47e62, with
``--record``.

Its sign-off: ``SIGNOFF PASS ulrx_slice-eco_a: 29 passed; not applicable: lock, rebuilt, levels, faults,
record``. Setup +0.124 ns at slow, hold +0.046 ns, 152 cells added (148 from the layout, 4 from the
stage), 0 moved, equivalence, frozen 4 of 4, bench 16 of 16, gatesim 24 of 24. Its figures replace ECO A's
rows in ``runs/signoff.csv``.
