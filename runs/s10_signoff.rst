============================================================================
Run s10: make signoff on a clean checkout of 26cc629
============================================================================

Run s10 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 26cc629, with ``build/``
linked to a new folder under ``/var/cache``, at 4 threads for the flow (``NUM_CORES``) and 7 for detailed
routing. 26cc629 differs from s9's f6a239d by records, docs and the removal of a stale pending row only.
Nothing was copied into its build folder and nothing was pulled during it. It started at 00:37; the base's
sign-off ended at 04:51. Trials t12 to t14 and runs r12 and r13 ran beside it, so its stages took longer
than s9's where the machine was shared (global route).

Stages
======

Times are the stage logs' elapsed times.

=================== ============ ======================================================================
stage               time         figures
=================== ============ ======================================================================
synthesis           1 min 1 s
global placement    4 min 7 s    (3_3)
resize, detailed    3 min 4 s
placement
clock tree          7 min 32 s
global route        1 h 21 min   -1.630 ns on the scaled estimate after repair, as s9
detailed route      42 min 44 s  markers 23233 3364 2815 49 3 0, then antenna rounds to 0; as s9
ECO stage           61 min       extracted before: setup -0.292 ns, hold -0.040 ns, 2 slew and 3
                                 capacitance pins; after: setup +0.124 ns, hold +0.046 ns;
                                 ``eco check: clean``
final, GDS          about 6 min
=================== ============ ======================================================================

The final database ``6_final.odb`` has the same MD5 as s9's: the flow repeated itself bit for bit from
a clean checkout. (The GDS files differ in their bytes; their content was not compared.)

Base sign-off
=============

``SIGNOFF PASS ulrx_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (record is
not applicable in a ``--record`` run, which writes the figures). The figures written to
``runs/signoff.csv`` are the same as s9's, row for row: setup +0.12443 ns, hold +0.045724 ns,
4,752,800 um of wire, 66.417 mW, 104,160 synthesized cells, 7,570 excepted endpoints. The lock check
passed (2 of 2), bench 15 of 15, gatesim 22 of 22, mutants 2 of 2.

Own checks
==========

scan-shift, reset-x, measure-layout and views pass; eco-ready fails on the room near the angle stage, as in
s9 (its pending row has three attempts). test-scan-shift, test-reset-x, test-measure-layout,
test-eco-ready, test-views, test-flow-checks and test-eco-stage pass: each check failed on every one of its
bad inputs. The own checks ended at 05:48.

Revisions
=========

s10 built its ECO revisions with 26cc629's flow, in which the timing ECO stage does not run on a revision's
layout, and with 26cc629's pending rows:

- ECO A: ``SIGNOFF PASS ulrx_slice-eco_a: 29 passed``; scan-shift, measure-layout, views and reset-x pass.
- ECO B: ``SIGNOFF OPEN ulrx_slice-eco_b (not signed off): 27 passed; open: slack, goals``: setup -0.579 ns
  and 361 cells added, each under the pending row that 26cc629 still held; its own checks pass.

Runs r12 and r13 (``runs/r12_r13_eco_revisions.rst``) built both revisions with the current flow on s9's
base, which is the same database as s10's. The rows in ``runs/signoff.csv`` for the revisions are r13's,
not s10's.

End of the run
==============

``make signoff`` ended at 06:18 with ``make signoff: failed: eco-ready`` (exit 1), after 5 h 41 min: the
base's sign-off passed, and the revisions' target did not fail (ECO B's verdict was OPEN, every miss under a
pending row).
