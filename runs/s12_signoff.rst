=========================================================================
Run s12: make signoff on a clean checkout of f809fbb, all three revisions
=========================================================================

Run s12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit f809fbb, with ``build/`` linked
to a new folder under ``/var/cache``. It is the first run that builds the base and both ECO revisions of
the current scripts at one commit: synthesis to routing, the timing ECO stage, ``final`` and GDS for the
base, ``signoff run`` and the own checks, and each revision from its patch through its layout ECO, its own
timing ECO stage, GDS, ``signoff run`` and its own checks. Nothing was copied into its build folder. It
started at 12:36. CI runs, bench runs of a copy with 16 lanes (run l16) and the release runs below shared
the machine with it.

Base
====

=================== ============ ======================================================================
stage               time         figures
=================== ============ ======================================================================
synthesis           57 s
global placement    3 min 44 s   (3_3)
clock tree          7 min 33 s
global route        1 h 4 min    -1.630 ns on the scaled estimate after repair, as s9 to s11
detailed route      33 min       markers 23233 3364 2815 49 3 0, then antenna rounds to 0
ECO stage           50 min       extracted before: setup -0.292 ns, hold -0.040 ns; after: setup
                                 +0.124 ns, hold +0.046 ns, 0 drivers without parasitics;
                                 ``eco check: clean``
final, GDS          5 min        final database at 15:22, GDS at 15:27
=================== ============ ======================================================================

``5_route.odb``, ``5_4_eco.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the same MD5 as s11's,
so the base is the layout of runs s9 to s11.

``signoff run`` ended at 16:02 with ``SIGNOFF PASS ulrx_slice: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``::

  figures: bench_burst_pass_cycles=598 bench_lanes=4 synth_cells=1.0416e+05 die_area_um2=4.5927e+06
  core_area_um2=4.4976e+06 cell_area_um2=1.1715e+06 wire_length_um=4.7528e+06 power_mw=66.417 period_ns=7.3
  setup_slack_ns=0.12443 hold_slack_ns=0.045724 timed_endpoints=39294 exceptions=16 excepted_endpoints=7570

Own checks of the base: scan-shift, reset-x, measure-layout and views pass, and so do all seven test-*
targets. eco-ready fails as in s9 to s11 (``4739 um2 free, 275 cells of 17.21 um2, need 300``, its pending
row).

Revisions
=========

``make signoff-revisions`` started at 15:27 with the base's final database. Each copy was synthesized, laid
out on the base (16:09 and 16:10), taken through its own timing ECO stage and to GDS (16:51 and 16:53).

=============================== ================================= =================================
                                ECO A (``ulrx_slice-eco_a``)      ECO B (``ulrx_slice-eco_b``)
=============================== ================================= =================================
gate count                      11 flops, 107 gates               15 flops, 137 gates, 212 kept
                                                                  gates reused, 81 pins rewired
stage check, extracted          setup +0.122 to +0.124 ns, hold   setup +0.095 ns, hold +0.047 ns,
                                +0.046 ns, clean                  clean
``signoff run``                 **SIGNOFF PASS**, 29 passed       **SIGNOFF PASS**, 29 passed
setup, hold (sign-off)          +0.124 ns, +0.046 ns              +0.130 ns, +0.047 ns
cells added, base cells moved   140, 0                            199, 3
bench, gatesim                  16 of 16, 24 of 24                16 of 16, 24 of 24
mutants                         pass; the head-load mutant set    pass; the head-load mutant a
                                aside by the command's rule       survivor (``runs/bench.rst``)
scan-shift, measure-layout,     pass                              pass
views, reset-x
=============================== ================================= =================================

Each revision's timing excerpt (``s12_timing_eco_a.txt``, ``s12_timing_eco_b.txt``) is line for line r14's and
r16's, and the base's (``s12_timing_base.txt``) is s9's. runs/signoff.csv holds the three revisions' rows of
this run.

``make signoff`` ended at 17:37, 5 h 2 min after its start, with ``make signoff: failed: eco-ready``: the
base's eco-ready check as listed, and nothing else.

Release runs
============

``signoff run --release`` was started on each revision's databases as soon as its sign-off began: the base
in a second clean clone of f809fbb with ``-D work=`` on s12's flow folder, each revision in its copy with
``-D base=``.

- base: ``SIGNOFF PASS ulrx_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (16:00).
- ECO A: ``SIGNOFF PASS ulrx_slice-eco_a: 30 passed; not applicable: lock, rebuilt, levels, faults`` (18:00,
  its second run).
- ECO B: ``SIGNOFF PASS ulrx_slice-eco_b: 30 passed; not applicable: lock, rebuilt, levels, faults`` (17:35).

The revisions' lock check is not applicable when they are signed off in their copies under ``build/``,
where the command finds no locked limits to compare; the base's runs compared them, and ``lock`` passed.

ECO A's first release run, started at 16:52, was ended at 17:08 by the kernel's out-of-memory killer (a
9 GB Python process of the command, while the two revisions' sign-off, two release runs and the base's own
checks shared 47 GB). It was started again at 17:30, after the revisions' sign-off runs had ended.
