====
Runs
====

One row per run that decided something. Timing is setup at slow_1p08V_125C in ``func`` with 5% OCV and
0.22 ns uncertainty. Rows p1 and p2 have ideal clocks and placement parasitics, and their hold is the worst
hold slack before any repair. From c1 on clocks are propagated, hold is at the fast corner after repair,
and the stage named gives the parasitics (placement, global route, extracted). From r7 on, global route
estimates the slow corner's wires at 1.63 times the platform's capacitance (``flow/layer_rc.tcl``), so its
figures read worse than r1 to r4's for the same wires. Overflow is global
routing's. Area is the core; cells are standard cells without fill.

==== ========== ============== ========== ========= ========= ======== ===== ========================= =========================
run  commit     stage reached  WNS (ns)   TNS (ns)  hold (ns) overflow DRC   area                      cells
==== ========== ============== ========== ========= ========= ======== ===== ========================= =========================
p1   d4c4975    global place   -0.99      -54.05    -0.61     0        --    2,679.84 x 1,678.32 um    48,598 synth, 61,404 placed
p2   3276720    global place   -0.08      -0.11     -0.60     0        --    2,679.84 x 1,678.32 um    49,664 synth, 60,724 placed
c1   see record clock tree     -0.125     -1.122    +0.030    --       --    2,679.84 x 1,678.32 um    65,131 instances
r1   db33e51    global route   -1.65      -138.89   --        0        --    2,679.84 x 1,678.32 um    65,219 instances at the tree
r2   0d13187    global route   -0.71      -78.63    --        0        --    2,679.84 x 1,678.32 um    --
r2   0d13187    routed         -2.082     -64.76    -0.132    0        0     2,679.84 x 1,678.32 um    --
r4   19226aa    global route   -1.22      -697.55   --        0        --    2,679.84 x 1,678.32 um    --
s1   02293c9    sign-off       -2.852     -119.9    -0.093    0        521   2,679.84 x 1,678.32 um    68,419 placed, 49,659 synth
r5   4883008    clock tree     -0.809     -4.42     +0.011    --       --    2,679.84 x 1,678.32 um    --
r6   879bdc6    clock tree     -0.950     -4.32     +0.027    --       --    2,679.84 x 1,678.32 um    58,348 at global placement
r7   8a2ddfb    global route   -2.499     -565.2    -0.339    0        --    2,679.84 x 1,678.32 um    67,926 instances
r9   8a2ddfb    clock tree     -0.616     -2.60     +0.027    --       --    2,679.84 x 1,678.32 um    --
r10  1e4dc0e    clock tree     -0.019     -0.040    +0.029    --       --    2,679.84 x 1,678.32 um    --
r10  1e4dc0e    global route   -2.050     -234.2    -0.201    0        --    2,679.84 x 1,678.32 um    66,668 instances
r11  d9f0695    global route   stopped    --        --        1        --    2,679.84 x 1,678.32 um    GRT-0116 after repair, clean checkout, 8 threads
a1   68fa72d    global route   stopped    --        --        1        --    2,679.84 x 1,678.32 um    GRT-0116 after repair left -2.981 ns
a2   e3575c5    global route   -1.236     -343.8    +0.030    0        --    2,679.84 x 1,678.32 um    64,853 instances
a3   cdcde58    global route   -1.596     -344.2    +0.061    0        --    2,679.84 x 1,678.32 um    65,350 instances
a3   cdcde58    detail route   --         --        --        --       521   2,679.84 x 1,678.32 um    stopped by hand in iteration 13
a4   372c20d    global route   --         --        --        0        --    2,679.84 x 1,678.32 um    same as a2, stopped
a5   0a1baf8    detail route   --         --        --        --       331   2,679.84 x 1,678.32 um    Metal4 gap blockages, stopped after 13 iterations
a6   4cca290    global route   --         --        --        --       --    2,679.84 x 1,678.32 um    Metal4 blockage over each macro, stopped at session end
a7   c990dff    global route   -1.236     -343.8    +0.030    0        --    2,679.84 x 1,678.32 um    Metal4 over each macro, clean checkout
a7   c990dff    detail route   --         --        --        --       544   2,679.84 x 1,678.32 um    stopped in iteration 18
a8   70ee1a7    global route   -1.208     -331.3    +0.030    0        --    2,679.84 x 1,678.32 um    Metal5 over u_chan0 and u_chan1 too; a7's tree
a8   70ee1a7    routed         --         --        --        --       0     2,679.84 x 1,678.32 um    converged in 21 iterations
s3   9a94eea    sign-off       -0.079     -0.221    -0.148    0        0     2,679.84 x 1,678.32 um    66,291 placed, a8's layout
e2   9192fe6    ECO estimate   -0.115     -0.513    +0.049    --       --    2,679.84 x 1,678.32 um    a8's layout, 293 delay cells; route not converged
x1   27d2823    ECO A layout   --         --        --        --       0     2,679.84 x 1,678.32 um    132 cells added on a8's base; DPL-0036 at 9a94eea, second route at 27d2823
a9   7aeb458    global route   -1.625     -364.8    -0.044    0        --    2,679.84 x 1,678.32 um    island rows free in placement; a8's floorplan
a9b  7aeb458    global route   -1.706     -393.5    +0.065    0        --    2,679.84 x 1,678.32 um    a9 with hold margin 0.15, fast RC 0.88; 0 cells behind
a9b  7aeb458    detail route   --         --        --        --       64    2,679.84 x 1,678.32 um    over two hours in the fifth iteration
a10  bef1e6f    global route   -1.691     --        -0.011    0        --    2,679.84 x 1,678.32 um    three free rows; -1.76 after 19 cells moved, 0 behind
s4   e6e4263    global route   -1.375     -347.0    +0.104    0        --    2,679.84 x 1,678.32 um    clean checkout; 40 cells left behind the macros
s4   e6e4263    detail route   --         --        --        --       124   2,679.84 x 1,678.32 um    stopped in iteration 11
s5   b00c380    global route   -1.706     -393.5    +0.065    0        --    2,679.84 x 1,678.32 um    clean checkout; 20 cells moved, 0 behind
s5   b00c380    detail route   --         --        --        --       81    2,679.84 x 1,678.32 um    over an hour in the fifth iteration; not finished
a12  f8456fc    global route   -1.630     -375.4    +0.105    0        --    2,679.84 x 1,678.32 um    s5's tree, TopMetal1 obstructed over u_chan0/1 too
a12  f8456fc    detail route   --         --        --        --       0     2,679.84 x 1,678.32 um    7 iterations in about 25 min, 0 antenna after 3 rounds
s6   6e4537e    detail route   --         --        --        --       0     2,679.84 x 1,678.32 um    clean checkout; 7 iterations, 4 antenna rounds, 60 min
s6   6e4537e    sign-off       +0.041     0         -0.067    0        0     2,679.84 x 1,678.32 um    final from route; 3 slew, 2 capacitance pins
s7   72826a5    sign-off       +0.013     0         +0.034    0        0     2,679.84 x 1,678.32 um    s6's route through the ECO stage; 2 slew pins only
t8   80c6d85    ECO extracted  +0.013     0         +0.034    --       0     2,679.84 x 1,678.32 um    s7's route; buffer at _136572_/Y, 0 slew pins
t9   9f354a8    ECO A sign-off --         --        --        0        0     2,679.84 x 1,678.32 um    148 cells added; fails electrical (base pin)
t9   4f81c15    ECO B sign-off -0.628     --        --        0        0     2,679.84 x 1,678.32 um    359 cells added; equiv passes
t10  d9d855f    ECO B layout   +0.013     --        --        --       --    2,679.84 x 1,678.32 um    estimate; final lost with the machine
s8   80c6d85    global route   -1.630     -375.4    +0.005    0        --    2,679.84 x 1,678.32 um    clean checkout; 0 cells behind
s8   80c6d85    routed         -0.292     --        -0.040    0        0     2,679.84 x 1,678.32 um    ECO stage route lost with the machine
s9   f6a239d    global route   -1.62      --        +0.005    0        --    2,679.84 x 1,678.32 um    clean checkout; as s8
s9   f6a239d    routed         -0.292     -0.292    -0.040    0        0     2,679.84 x 1,678.32 um    extracted before the ECO stage
s9   f6a239d    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    68,056 placed; failed only on a stale pending row
s9r  dc22c32    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    s9's build again: SIGNOFF PASS, 30 passed
s9   f6a239d    ECO A sign-off +0.122     0         +0.046    0        0     2,679.84 x 1,678.32 um    SIGNOFF PASS; 148 cells added, 0 moved
s9   f6a239d    ECO B sign-off -0.579     -2.347    +0.044    0        0     2,679.84 x 1,678.32 um    SIGNOFF FAIL: slack, goals (361 cells added)
v1   8903a17    release bars   +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    base with --release: SIGNOFF PASS
t11  f6a239d    clock tree     --         --        --        --       --    2,679.84 x 1,678.32 um    s9's placement, -balance_levels: obsolete, same tree
t13  26cc629    clock tree     -0.068     -0.853    --        --       --    2,679.84 x 1,678.32 um    s9's placement, groups moved in rounds: 10 breaches
t12  26cc629    ECO B stage    +0.130     0         +0.045    --       0     2,679.84 x 1,678.32 um    s9's ECO B layout, extracted; from -0.579 ns
t12b 03b3ef7    ECO B stage    +0.132     0         +0.044    --       0     2,679.84 x 1,678.32 um    as t12, swapped pins routed up front; 1 attempt
s10  26cc629    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    clean checkout: SIGNOFF PASS, 29 passed; as s9 bit for bit
r12  dc4ae56    ECO A sign-off +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    with the stage; FAIL on record only (s9's rows)
r12  dc4ae56    ECO B sign-off +0.130     0         +0.045    0        0     2,679.84 x 1,678.32 um    6 opens on swapped pins: routing, LVS fail
r13  af47e62    ECO B sign-off +0.132     0         +0.044    0        0     2,679.84 x 1,678.32 um    SIGNOFF OPEN: goals (381 cells added)
t14  03b3ef7    ECO A stage    +0.124     0         +0.046    --       0     2,679.84 x 1,678.32 um    r12's ECO A layout, the stage at 03b3ef7
r13  af47e62    ECO A sign-off +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    t14's stage: SIGNOFF PASS, 152 cells added, 0 moved
s11  69dff52    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    clean checkout: SIGNOFF PASS, 29 passed; layout as s10
r14  3e95b62    ECO A sign-off +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    cones end at base nets: PASS, 140 cells added, 0 moved
r15  d441376    ECO B stage    +0.099     0         +0.047    0        0     2,679.84 x 1,678.32 um    kept accumulators: a loop through _110_, stopped
r16  235924d    ECO B sign-off +0.130     0         +0.047    0        0     2,679.84 x 1,678.32 um    kept accumulators: PASS, 199 cells added, 3 moved
s12  f809fbb    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    clean checkout, all three: base PASS, layout as s9 to s11
s12  f809fbb    ECO A sign-off +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    PASS, 140 cells added, 0 moved; as r14
s12  f809fbb    ECO B sign-off +0.130     0         +0.047    0        0     2,679.84 x 1,678.32 um    PASS, 199 cells added, 3 moved; as r16
l16  8c23f61    bench          --         --        --        --       --    --                        LANES 16 in a copy: workload latency fails; trial fix passes
k1   1b241f2    ECO count      --         --        --        --       --    --                        guarded count on s12's netlists: 107 and 137 gates, same lists
b1   843f296    RTL activity   --         --        --        --       --    --                        busy window: 2.14 times the toggles, 80.84 against 66.22 mW on s13's layout
q1   cacc357    proof          --         --        --        --       --    --                        ECO B's head-load survivor on the whole equalizer: proved, not a fault
s13  7918901    sign-off       +0.124     0         +0.046    0        --    2,679.84 x 1,678.32 um    clean checkout of 5bc6dfc; release 1.1 configuration; DRC still running
i1   bdd91ee    IR study       --         --        --        --       --    --                        stock 4.31% traced: feed model none, database Metal1 10x, vectorless 266 mW
i2   bcb0f0c    IR study       --         --        --        --       --    --                        whole workload at fast on s13's layout: VDD 0.180%, VSS 0.128%, 81.8 mW
e3   94bfda4    ECO estimate   -0.115     -0.513    +0.049    --       2-8   2,679.84 x 1,678.32 um    a8's layout, 290 delay cells; route not converged
r10  8a2ddfb    routed         --         --        --        0        0     2,679.84 x 1,678.32 um    --
s2   a0f5996    sign-off       -0.655     -3.12     -0.077    0        0     2,679.84 x 1,678.32 um    64,633 placed
m1   deb2632    grid current   --         --        --        --       --    2,679.84 x 1,678.32 um    5bc6dfc's routed layout, default activity: 54 Metal1 segments over, ratio 2.19
s13b bcb0f0c    sign-off       +0.124     0         +0.046    0        0     2,679.84 x 1,678.32 um    s13's layout with the extra rules: PASS, 29 passed; M1.b and NW.b1 in the memories, not counted
s14  b094ee8    sign-off       +0.0325    0         +0.0445   0        --    2,679.84 x 1,678.32 um    clean checkout, soft buffers 1.92 um apart: DRC passes, 0 M1.b; FAIL clocks, 4 pins at 196 ps
s15  4bf9253    sign-off       +0.0319    0         +0.0471   0        --    2,679.84 x 1,678.32 um    s14's route through the clock-pin ECO stage; 2 buffers; clocks passes; DRC not ended
s16  2ec7744    sign-off       +0.0637    0         +0.0503   0        0     2,679.84 x 1,678.32 um    the mended RTL laid out (flow at b074ac0, same RTL); every check passed but the DRC's extra part 4, not ended; release run PASS, 30 passed
v1   2ec7744    routed         --         --        --        --       --    2,679.84 x 1,678.32 um    hand-off SPEFs of s16's route at 1.12, 1.0 and 0.88 times the extracted capacitance
t16  455b515    RTL            --         --        --        --       --    --                        bench, coverage, mutants and gatesim with the case tagclose, on s16's netlists
s17  239f632    sign-off       +0.0637    0         +0.0503   0        0     2,679.84 x 1,678.32 um    s16's layouts: base, ECO A (stage round 2 with 41cc535's stage) and ECO B each SIGNOFF PASS with the extra rules; release runs PASS
==== ========== ============== ========== ========= ========= ======== ===== ========================= =========================

DRC is the router's count for r2 and the kit's deck for s1; it is not counted before routing. s1 is
``signoff`` on r2's final database, at max RC for slow and min RC for fast; its TNS is the sum of the
missing endpoints' slack. Synthesis counts are logic cells without the buffers that ABC leaves
(REMOVE_ABC_BUFFERS takes them out at the floorplan) and without ties.

Records
=======

- ``p1_first_placement.rst``: first synthesis and placement of the full design at 4 lanes, and the LANES choice.
- ``p2_loop_fixes.rst``: the decoder butterfly and the estimator multiplier, placed timing within 5% of the period.
- ``bench.rst``: the testbench, the mutant check and the two faults that they found.
- ``flow_checks.rst``: the flow's own checks, each seen failing on its bad input.
- ``c1_clock_tree_trial.rst``: the first clock tree on p2's placement, with propagated clocks; hold at
  fast_1p32V_m40C after repair.
- ``r1_global_route.rst``: global route without repair, and the netlist name clash that stopped the logic checks.
- ``r2_first_route.rst``: the first routed database, its extracted timing and the timing ECO's attempts.
- ``r4_clock_gate_taps.rst``: clock gates tapped earlier on the tree, worse at global route, taken out.
- ``s1_signoff.rst``: the whole sign-off run and the project's own checks on r2.
- ``s2_signoff.rst``: ``make signoff`` on r10's routed layout, against s1.
- ``c2_gated_branches.rst``: clock gates copied by leaf group on r2's placement, and the tree report's limits.
- ``e1_eco_stage.rst``: the post-route timing ECO at sign-off's RC, developed on r2's routed database, and
  the comparison of the global-route estimate with extraction that sets the global route's wire RC.
- ``r5_r10_new_placement.rst``: keep-outs, read registers at the macro pins, shared ties, the store's
  per-bank select, gate copies, the rebuffer chains and the ingress table, to global route.
- ``a2_a5_clean_runs.rst``: runs a2 to a5 from placement to detailed routing, and the router's stall over
  the estimator's memories.
- ``eco_b_count.rst``: ECO B's gate count and the three ways of building the ramp.
- ``e2_eco_stage.rst``: the timing ECO stage on a8's layout, and the cells behind the memories.
- ``x1_eco_layouts.rst``: the ECO revisions' layouts on a8's base.
- ``s3_signoff.rst``: ``make signoff`` on a8's routed layout, against s2, with the worst paths.
- ``a9_hold_correlation.rst``: hold on the global-route estimate against extraction (``make correlate``),
  the fast corner's wire estimate and hold margin, and the island's free rows (runs a9, a9b, a10).
- ``s4_s5_clean_runs.rst``: ``make signoff`` on clean clones of e6e4263 (stopped in detailed route) and
  b00c380.
- ``s6_s7_signoff.rst``: ``make signoff`` on a clean clone of 6e4537e (s6), and s6's routed database
  through the timing ECO stage, sign-off and both revisions (s7).
- ``e3_eco_stage.rst``: the timing ECO stage on a8's layout with hold cells placed in front of the memories.
- ``a7_a8_macro_obstructions.rst``: Metal4 obstructions over the memories (a7) and Metal5 over the
  estimator's two (a8), the first base to finish detailed routing since r10.
- ``t8_t10_eco_scripts.rst``: the ECO stage's buffers at the drivers that repair leaves (t8), and both
  revisions on s7's base with the gate copies rewired and the base's SPEFs read (t9, t10).
- ``s12_signoff.rst``: ``make signoff`` on a clean clone of f809fbb, all three revisions signed off (release
  1.0), and the release runs; ``s12_timing_*.txt`` hold the worst paths of each revision.
- ``s11_signoff.rst``: ``make signoff`` on a clean clone of 69dff52 (the base; its revisions were stopped).
- ``r14_r15_eco_revisions.rst``: the gate count's cones end at base nets (r14, ECO A), and ECO B on the kept
  angle accumulators (r15, r16).
- ``l16_lanes16.rst``: the workload's latency at 16 lanes in a copy, its cause in the estimator, and a trial
  fix (``l16_estimator_overlap.diff``, not applied).
- ``s9_signoff.rst``: ``make signoff`` on a clean clone of f6a239d with the ECO stage, its sign-off, the own
  checks and both revisions; ``s9_timing_*.txt`` hold its worst paths.
- ``s8_clean_run.rst``: ``make signoff`` on a clean clone of 80c6d85, to the ECO stage's route.
- ``b1_busy_phase.rst``: the workload's activity over time by unit (run b1), its busiest phase against the
  whole run, and the window that sign-off's power now takes.
- ``a1_clean_checkout.rst``: ``make signoff`` on a clean checkout stopped at global route, the rotator's
  path into the entry registers, and the fixes of runs a2 and a3.
- ``s13_signoff.rst``: the base from a clean checkout of 5bc6dfc, its sign-off with release 1.1's
  configurations, and the revisions.
- ``i1_ir_reconciled.rst``: the flow's IR report and sign-off's, one assumption at a time, sign-off's
  drop at each corner, and the whole workload at fast (run i2).
- ``s14_signoff.rst``: the base with the soft buffers' gap from a clean checkout, its sign-off's clocks
  miss and the DRC reports; ``s14_timing_base.txt`` holds its worst paths, ``s14_routed.png`` its layout.
- ``s15_signoff.rst``: s14's routed base through the clock-pin ECO stage, and its sign-off;
  ``s15_timing_base.txt`` holds its worst paths.
- ``s16_signoff.rst``: the mended RTL laid out, the base's sign-off and release run, the revisions' layouts,
  the hand-off SPEFs at sign-off's RC (run v1) and the bench with ``tagclose`` (run t16);
  ``s16_timing_base.txt`` holds its worst paths, ``s16_routed.png`` its layout.
- ``s17_signoff.rst``: sign-off of all three revisions on s16's layouts with the kit's extra rules, ECO A's
  timing ECO stage in two rounds, the own checks and the release runs; ``s17_timing_eco_a.txt`` and
  ``s17_timing_eco_b.txt`` hold the revisions' worst paths (the base's are s16's).
- ``m1_current_density.rst``: the grid's segment currents on 5bc6dfc's routed layout at the flow's default
  activity, the solver's file format, and a hot spot on the Metal1 rails under the estimator's solver.

``p2_placed.png`` is the placed layout of p2 (3 um a pixel): macros in olive, standard cells in grey, pins
on the west (samples), east (decoded blocks) and south (register port and scan) edges.
``s9_routed.png`` is s9's final layout (3 um a pixel, drawn by ``flow/picture.tcl``: macros in olive, standard
cells and fill in grey, pins in green and red); ``doc/images/routed_small.png`` is the same picture.
``a8_routed.png`` is a8's final layout (3 um a pixel, routing drawn).
``r10_routed.png`` is r10's final layout (3 um a pixel, routing drawn). ``r2_routed.png`` is r2's final layout (3 um a pixel) with its routing drawn
in the viewer's layer colors.
