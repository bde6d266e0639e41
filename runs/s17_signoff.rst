==========================================================================
s17: sign-off of all three revisions on s16's layout, ECO A's second round
==========================================================================

Run s17 finishes what run s16 started: the base's sign-off with the kit's extra rules, ECO A's timing
ECO stage, which had failed its check, and the sign-off of both ECO revisions. It reuses s16's databases
in s16's clone, whose ``build/`` is under ``/var/cache``.

How the run was put together
============================

s16's clone was moved from 2ec7744 to 239f632 at 04:16 on 2026-12-27. Between the two, the bench gained
the case ``tagclose``, the ECO patches were rebased on the new documents and generator, and the run records
changed; no flow input changed. The base's synthesis stamp and both revisions' stamps were compared with
``sha256sum`` of their inputs and found equal, so no stage was redone. ``make eco_a-src eco_b-src``
refreshed both revisions' copies (their RTL is unchanged).

The three sign-offs were started by hand, each with the commands of the ``make signoff`` recipe:

- the base: ``signoff run signoff/ulrx_slice.toml -D work=build/flow -j 4 --record``, then each own check
  of ``OWN_CHECKS`` with ``make CHECK``, from 04:16;
- ECO B: ``make eco_b-signoff SIGNOFF_ARGS=--record`` on s16's ECO B layout, from 04:17;
- ECO A: after its stage (below), ``make eco_a-signoff SIGNOFF_ARGS=--record``, from 05:38.

``make signoff`` itself was not run, since it redoes each revision's layout (about an hour each) before
its sign-off.

ECO A's timing ECO stage
========================

In s16, ECO A's stage failed its check: after the route of the 8 nets that its repair changed, the base's
worst path (``u_eq.u_channel.read_data[31]`` to ``head_q[10]``) read +0.036 ns at slow against +0.064 ns
before. 41cc535 gives the stage repair rounds on its own extraction (review row 35). ``make eco-stage``
ran from a separate clone at a working commit (d0cd2d3) whose stage differs from 41cc535's only in the
name of a later round's route log (below), on ECO A's stage folder in s16's clone, with ECO A's ``RESULTS``,
``REPORTS`` and ``ECO_STAGE_HOLD_MARGIN=0.02`` as ``eco_a-eco-stage`` passes them, and with ``-o`` on
``eco.odb``, ``repaired.odb``, ``routed.log`` and ``5_route.odb``, so that round 1 was taken as s16 had
made it. The recipe extracted round 1's database again and the check exited 3 (slack alone):

============ ====================================================================================
round        figures (``check_1.log``, ``repair_2.log``, ``route_2_1.log``, ``check_2.log``)
============ ====================================================================================
1 (s16)      ``repair_design``: 4 buffers in 12 nets, 1 resize; 8 nets routed again; slow setup
             +0.064 to +0.036 ns, fast hold +0.055 to +0.054 ns; "failed: slow setup slack worse
             (0.036 from 0.064, margin 0.05)"
2 (s17)      on round 1's extraction: ``repair_design`` 1 buffer in 9 nets; ``repair_timing`` 3
             endpoints (worst ``u_bank2.u_mem/A_DIN[34]`` at -0.190 ns on the placement estimate of
             the new buffer's net, then ``head_q[10]`` at +0.036), 3 cells sized up and 1 buffer; 4 cells
             new, resized or moved, 7 nets routed again (04:23 to 05:21, 0 markers); slow setup +0.064 to
             +0.065 ns, fast hold +0.055 to +0.054 ns; "eco check: clean"
============ ====================================================================================

The old rule would still have failed round 2 on hold (+0.054 against +0.055 before); the new one fails a
slack only under the stage's margin (0.02 ns for a revision's hold). At d0cd2d3 the round recipe named
its route log ``route_$round_$attempt.log``, which the shell reads as ``route_1.log``, so round 2's route
log was written over round 1's. 41cc535 writes ``route_${round}_${attempt}.log``. Round 1's log was
restored from a copy taken before the run, and both were renamed to 41cc535's names (``route_1_1.log``,
``route_2_1.log``). ECO A's final database and GDS were then made with the commands of ``eco_a-final``
(05:25 to 05:37).

MD5 of the results::

  28a44478f05c67414d1ca70c78bf4b97  ulrx_slice 6_final.odb (s16)
  89fa029b352d758bfc6bf2c3ad15d1a8  ulrx_slice 6_final.gds (s16)
  6a7f07975f85d9fadde23742e0ea8774  ulrx_slice-eco_a 6_final.odb
  ef55ce6b665f32d680a67df9de6b1a0f  ulrx_slice-eco_a 6_final.gds
  d92e722e1d29c5382f0d7bf8da2e4a7c  ulrx_slice-eco_b 6_final.odb (s16)
  6acfe2da3b0af83221fa5e3b509b8e5e  ulrx_slice-eco_b 6_final.gds (s16)

Sign-off
========

=========================== ============================ ============================ ============================
figure                      ``ulrx_slice``               ``ulrx_slice-eco_a``         ``ulrx_slice-eco_b``
=========================== ============================ ============================ ============================
verdict                     **SIGNOFF PASS**, 29 passed  **SIGNOFF PASS**, 29 passed  **SIGNOFF PASS**, 29 passed
started, ended              04:16, 07:20                 05:38, 08:49                 04:17, 07:26
setup at slow (``func``)    +0.0637 ns                   +0.1241 ns                   +0.0398 ns
hold at fast                +0.0503 ns                   +0.0512 ns                   +0.0293 ns
``shift`` recovery at slow  +2.150 ns                    +2.118 ns                    +2.132 ns
clock-pin slew at typical   130.65 ps                    129.92 ps                    129.88 ps
port registers (``clk``)    0.262 ns                     0.262 ns                     0.262 ns
power, busy window, fast    101.4 mW                     101.5 mW                     101.5 mW
IR VDD / VSS                0.110% / 0.115%              0.110% / 0.115%              0.110% / 0.115%
DRC (862 rules)             11,082 s, 0 counted          11,500 s, 0 counted          11,423 s, 0 counted
coverage lines, branches    99.13%, 97.85%               99.14%, 97.87%               99.14%, 97.91%
mutants all, control        96.7%, 95%                   96.7%, 95%                   93.3%, 95%
registers proved equal      7,403                        7,414                        7,418
=========================== ============================ ============================ ============================

Every revision's worst setup path at slow is the base's ``u_eq.u_channel.read_data[31]`` to
``head_q[10]``. In ECO A, round 2 of the stage sized up cells on it, so it reads +0.124 ns; ECO B's
stage ended at +0.040 ns on it (before the stage it was at -0.094 ns among the revision's own paths), and
sign-off gives +0.0398 ns. ECO B's hold is +0.029 ns because the revisions' stage repairs hold only
under 0.02 ns (``ECO_REVISION_HOLD_MARGIN``). The ``frozen`` check passed in both revisions (ports,
pins, pin order and outline unchanged), and the layouts added 139 cells and moved 1 (ECO A, before its
stage's 4 and 4 cells in rounds 1 and 2) and 210 added and 1 moved (ECO B, before its stage's 7).

The base's worst paths are those of ``s16_timing_base.txt`` line for line (its excerpt of s17's reports
was compared with ``diff``); ECO B's are in ``s17_timing_eco_b.txt`` and ECO A's in
``s17_timing_eco_a.txt``.

In every revision the DRC ran 862 rules, the extra ones included, with 0 markers in every part of the
main deck and of the extra rules except ``wells``, which holds the 516 NW.b1 markers inside ``u_surv``
and ``u_bank5`` that s13 to s16 had; the command does not count them, since the kit's memories are black
boxes to it. The base's DRC took 11,082 s and ECO B's 11,423 s. The mutant draws left the listed survivors
only: the -512 tap limit (``rtl/chest_rotate.sv`` line 39) and ``offered`` stuck at 1 in each revision,
and ECO B's head-load survivor in ECO B.

Own checks
==========

========================= ============ ============ ============ ================================================
check                     base         ECO A        ECO B        figure
========================= ============ ============ ============ ================================================
scan-shift                pass         pass         pass
reset-x                   pass         pass         pass
measure-layout            pass         pass         pass         base: ``clk`` mean 2.950 ns at slow, worst port
                                                                 register -0.230 ns (``u_ingress.idle_count[14]``)
views                     pass         pass         pass         SPEFs "capacitance times 1.12", "1.0", "0.88"
em                        pass         pass         pass         worst Metal1 0.242 of its limit in each
eco-ready                 fail         --           --           182 cells against 300 near the angle stage
test-scan-shift ...       pass         --           --           every test-* target of ``OWN_CHECKS``
========================= ============ ============ ============ ================================================

The revisions' own checks are those of ``eco_a-signoff`` and ``eco_b-signoff``; eco-ready and the test-*
targets run on the base only. The base's test-eco-stage ran at 239f632 (4 cases). Its six cases at
41cc535, with ``setup_margin.log`` and ``hold_margin.log``, were run with ``make test-eco-stage`` from the
separate clone on the base's stage files (``-o`` on ``5_4_eco.odb``): "6 passed, 0 failed". The same
clone ran ``flow/eco_check.tcl`` on the base's and ECO B's stage files with their margins: both "eco
check: clean", as their stages' one round had been under the old rule.

Release runs
============

``signoff run --release`` on each revision's databases after its ``--record`` run, each with its own
``--out``: the base in the clone from about 07:31 (``-j 4``), ECO B in its copy from about 07:39
(``-j 4``) and ECO A in its copy from 08:50 (``-j 6``). Each release run's DRC runs the kit's deck without the extra rules, as a
release run does for a design of over 10,000 cells, and its ``record`` check compares its figures with
runs/signoff.csv as the ``--record`` runs left it.

===================== ========= ==================================================================================
revision              ended     verdict
===================== ========= ==================================================================================
``ulrx_slice``        08:10     **SIGNOFF PASS**, 30 passed; not applicable: frozen, rebuilt, levels, faults
``ulrx_slice-eco_a``  09:17     **SIGNOFF PASS**, 30 passed; not applicable: lock, rebuilt, levels, faults
``ulrx_slice-eco_b``  08:18     **SIGNOFF PASS**, 30 passed; not applicable: lock, rebuilt, levels, faults
===================== ========= ==================================================================================

CI
==

``.ci/run`` on a clean clone of a574e26 with an empty HOME exited 0 in 17 min 46 s, beside the sign-off
runs.
