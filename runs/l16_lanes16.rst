===========================================
Run l16: the workload's latency at 16 lanes
===========================================

The block is built with 4 branch-metric lanes, and the specification accepts 4 to 16, with a burst pass of
at most 20 + 2400 / LANES cycles (170 at 16 lanes). With ``LANES`` edited to 16 in a copy, the bench's
workload test fails on the base RTL: block 0 takes 48,815 cycles from its last sample to its first word,
against the bounds of 27,840 to 40,296 that the bench derives from its figures. The equalizer's own pass
figure is 163 cycles, so the burst pass figure alone does not show the miss.

Cause
=====

At 16 lanes the channel estimator, not the equalizer, sets the rate. The equalizer gets its next command
only when the estimator has written the burst's channel entry, and the estimator's back end takes about 235
cycles a burst on every pass (from a debug monitor in the copy, not kept):

- the solver's ``done`` waits for the rotator (``rtl/chest_solve.sv`` line 90), so the solver stays in its
  wait state for about 72 cycles of micro-rotations after its own 162 cycles,
- the next burst enters the solver only when it is idle (``rtl/chest_top.sv`` line 96), and the entry is
  written at ``solve_done`` (lines 162 and 178),
- one multiply-accumulate runs three Jacobi steps of 40 issues each (``rtl/chest_solve.sv`` lines 31 and
  252), which alone is about 180 cycles a burst.

The equalizer's pass figure counts each burst from the later of its command and the end of the burst before,
so it does not see the estimator's stalls. The bench's latency bound does, and it was right to fail. The
design misses the specification's rate at 16 lanes. At 8 lanes the estimator is close to its limit too
(passes 2 and 3 take about 312 to 321 cycles a burst through the shared rotator, under the 320 allowed).

Trial fix
=========

``runs/l16_estimator_overlap.diff`` was tried in a copy and is **not applied to the design**, which is
frozen after its sign-off. It has three parts:

- the rotator works on a copy of the final taps while the solver starts the next burst, and the entry is
  written when the rotator is done,
- control may run three bursts ahead of the equalizer instead of two, without overwriting a pending
  command,
- a second multiply-accumulate computes each tap's Q row beside its I row (they share R_kj), which halves
  the Jacobi step to 20 issues.

``signoff run --only lock,design,bench`` in the copy (run l16, a clone of 8c23f61 with ``LANES`` edited):

===== ============ ================= ================= ============= ====================
lanes RTL          bench             burst pass figure block 0       bounds
===== ============ ================= ================= ============= ====================
4     base         15 of 15          598               115,263       111,360 to 123,816
4     trial fix    15 of 15          598               115,083       111,360 to 123,816
8     base         15 of 15          308               62,481        55,680 to 68,136
8     trial fix    15 of 15          308               62,307        55,680 to 68,136
16    base         14 of 15 (fails)  163               48,815        27,840 to 40,296
16    trial fix    15 of 15          163               33,975        27,840 to 40,296
===== ============ ================= ================= ============= ====================

Not done: the fix was not synthesized (about 250 more flops, a 9 x 12 multiplier and a 27-bit adder, at
every lane count unless it is put under a 16-lane generate), and coverage, mutants, the reset check and the
flow were not run on it. It leaves an unused ``rotation_done`` register in the solver. 33,975 cycles over
192 burst passes is about 177 a burst with the pass ends included; whether the fixed design holds 170 a
burst pass at 16 lanes in steady state was seen only on the debug monitor (165). The bench's upper bound
adds 9,000 cycles for pass ends, which at 16 lanes would still accept about 200 cycles a burst; a bench
check of the estimator's rate against 20 + 2400 / LANES is not written.
