======================================================
e1: post-route timing ECO as a stage of the flow
======================================================

The timing ECO now runs as its own stage between ``route`` and ``final`` (``mk/eco_stage.mk``, target
``eco-stage``). It extracts the routed database at sign-off's RC corners, repairs slew, capacitance,
setup at slow and hold at fast on those parasitics, routes the changed nets again, and checks the
result before it writes ``5_4_eco.odb`` beside the flow's results. This run developed it on r2's
routed database, copied to ``build/h_eco2``::

  make FLOW_WORK=build/h_eco2 -o build/h_eco2/results/ihp-sg13g2/ulrx_slice/base/5_route.odb eco-stage

``-o`` keeps make from rebuilding r2's routed database, whose earlier stages are not in that folder.
Every OpenROAD session ran with 4 threads.

Extraction at sign-off's RC
===========================

Sign-off extracts once with the platform's OpenRCX rules and times the slow corner with the extracted
capacitance 12% up and the fast corner 12% down (its SPEFs differ only in ``*C_UNIT``: 1.12, 1 and
0.88), with resistance as extracted. ``flow/extract.tcl`` now does the same with ``adjust_rc``. Note
that ``adjust_rc`` scales the extracted values and not the previous adjustment, so each corner takes
its factor from nominal. The nominal SPEF of r2's routed database is the same file as sign-off's
typical one, apart from the date line, and extraction takes 21 s.

Timed in one session with ``read_spef -corner`` for each corner and the committed constraints:

======================== ================= ================= ================ =====================
figure                   r2, one RC        per corner (flow) per corner, func sign-off s1 (func)
======================== ================= ================= ================ =====================
setup WNS at slow (ns)   -2.082            -2.853            -2.852           -2.852
setup TNS at slow (ns)   -64.76            -179.17           -119.61          -119.9
hold WNS at fast (ns)    -0.132            -0.093            -0.093           -0.093
slew pins over           96                141               141              141
capacitance pins over    --                82                82               82
======================== ================= ================= ================ =====================

The flow leaves ``scan_en`` and ``scan_mode`` free, so its TNS also counts the scan inputs' paths. With
``SIGNOFF_MODE`` set, as sign-off's ``func`` mode does (a scratch session on the same SPEFs in
``build/h_eco2/try``), the figures agree within 1 ps and 0.3 ns of TNS.
r2's -2.082 ns came from one nominal SPEF read for both corners.

Global-route estimate against extraction
========================================

The 50 nets on the worst setup paths at slow, compared on r2's routed database with scratch scripts in
``build/h_eco2/try``: the global-route
estimate from r2's guides (``read_guides``, ``estimate_parasitics -global_routing`` with the platform's
``setRC.tcl``), the placement estimate, and the slow corner's extraction. Capacitance is the net's wire
and coupling capacitance, without pins. The first rows::

  net                       slack    place fF  grt fF  slow fF  slow/grt  slow/place  grt ohm  ext ohm
  u_store.pending_bank[6]   -2.853     79.7    190.6    257.4     1.35      3.23      1396.6   1086.8
  _056569_                  -2.853     71.1    146.3    180.6     1.23      2.54      1540.5   1354.1
  net27560                  -2.853     67.9     46.2     92.7     2.01      1.36       467.3    597.7
  _057470_                  -2.853     37.3    107.3    232.1     2.16      6.23       753.2   1059.7
  _057780_                  -2.380     46.9    108.8    209.8     1.93      4.47       738.2    836.2
  _057818_                  -2.163     45.4    113.5    198.2     1.75      4.36       733.5    849.2
  _054588_                  -1.637     37.7    114.3    295.4     2.58      7.84       764.6    748.5

============================================ ============ =============== =================
ratio, extracted at slow over estimate       all 50 nets  16 nets over    resistance, 16
                                                          20 fF (grt)     nets over 20 fF
============================================ ============ =============== =================
global route, median                         0.77         1.64            1.15
global route, sum                            1.55         1.63            --
placement, median                            1.21         3.96 (17 nets)  1.56
============================================ ============ =============== =================

Global routing overestimates the short nets and underestimates the long ones, which decide the worst
paths, by 1.46 at nominal and 1.63 at the slow corner's max RC. For repair at global route to see the
slow corner's wire, we propose scaling the platform's layer RC by 1.6 in capacitance and 1.15 in
resistance, set after ``setRC.tcl`` in the global-route stage:

======== ====================== ======================
layer    resistance (kohm/um)   capacitance (pF/um)
======== ====================== ======================
Metal2   2.9155e-03             2.7059e-04
Metal3   1.7748e-03             2.9253e-04
Metal4   7.2614e-04             2.6633e-04
Metal5   7.8666e-04             1.3719e-04
======== ====================== ======================

This was not tried in a global route here.

The ECO stage
=============

``flow/eco.tcl`` reads the routed database without its fillers, annotates both SPEFs by corner, and
estimates the nets that it changes from placement. Run r2's long nets read three to four times the
placement estimate's capacitance, so that estimate is scaled by 1.5 in resistance and 2.24 in
capacitance at slow, and left at 0.88 in capacitance at fast, so that each corner errs on the side of
its own check. It then runs ``repair_design``, ``repair_timing -setup`` with a margin of 0.05 ns, and
hold repair of its own at fast: an ``sg13g2_dlygate4sd1_1`` in front of each endpoint under 0.05 ns of
hold slack, placed at the sink pin, in up to four rounds, where the endpoint has 1 ns of setup slack to
spare. That keeps each delay cell on one load, where r2's hold buffer ``hold32911`` drove 423 fF against
300. A last ``repair_design`` takes the slew that the new cells made. Unchanged cells are locked during
``detailed_placement``, and the wires of every net on a new, resized or moved cell are taken out.

Repair, in the tool's own lines (``build/h_eco2/eco_stage/repair.log``, 8 minutes)::

  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0036] Found 88 capacitance violations.
  [INFO RSZ-0038] Inserted 166 buffers in 160 nets.
  [INFO RSZ-0094] Found 650 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 350 buffers.
  [INFO RSZ-0051] Resized 139 instances: 139 up, 0 up match, 0 down, 0 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  eco: hold round 1, 210 endpoints, 208 delay cells
  eco: hold round 2, 40 endpoints, 38 delay cells
  eco: hold round 3, 6 endpoints, 4 delay cells
  eco: 893 cells new, resized or moved, 250 hold delay cells, 1418 nets to route again

Two hold endpoints, ``u_ingress.entry_iq[3]`` and ``[12]``, were left for want of setup slack (0.99 ns).

``repair_timing`` went from -1.37 to -2.29 ns at the clock gate ``u_chest.u_solve.u_s2_gate`` in a step
that made no move, and ended there. The likely cause is a net that it changed and then restored, which
lost its extracted parasitics and got the scaled placement estimate. After the hold cells and the last
``repair_design`` the estimate was -1.37 ns again.

Routing of the changed nets
===========================

``flow/eco_route.tcl`` runs ``global_route`` on the repaired database. On a routed database it skips
every net that still has its wires (the r2 database gave ``Routed nets: 0``), so only the changed nets
get new guides. The stage uses no incremental global routing. In a trial session, ``global_route``
followed by ``-start_incremental`` and ``-end_incremental`` around a moved cell ran without r2's
segfault in ``updateDirtyRoutes``, but rerouted nothing. ``detailed_route`` then keeps the standing
wires and routes the rest, and antenna repair, fillers and ``global_connect`` follow. The stage tries
three times at most, and each attempt also routes again the nets that the previous one named:

======== ============================================ ==============================================
attempt  what stopped it                              added for the next attempt
======== ============================================ ==============================================
1        ``DRT-1231`` in the first iteration, 8 min:  every signal net of ``u_chan0.u_mem``, 165
         ``u_chan0.u_mem/A_DOUT[17]``, ``A_DOUT[60]``
         and ``A_BIST_DIN[28]``, all untouched nets
2        ``DRT-0206`` after the third iteration,      the six nets
         16 min: ``1 pin not visited`` on
         ``_053229_``, ``_054028_``, ``_056590_``,
         ``_061736_``, ``_061773_``, ``net24658``
3        stopped by hand after 14 iterations (45 min) --
         with 128 violations, see below
======== ============================================ ==============================================

Three of r2's DRT-0206 nets (``_053229_``, ``_061736_``, ``_061773_``) are among these six, although r2's
repair changed other cells. All six kept their wires through the repair: the router tore them up near
the new wires and could not join them again within their old guides. Two of them, and one more, have a
pin outside every one of their guides in the database, so ``flow/eco_route.tcl`` also takes out any net
like that before global routing. The DRT-1231 pins were likewise on nets that the repair had not
touched. A first run of the stage, which retried with only the named pins' nets, stopped at the same
three pins and was ended by hand. The third attempt above was started by make with the names of
attempts 1 and 2 (``ECO_STAGE_REROUTE_PINS`` and ``ECO_STAGE_REROUTE_NETS``), to save the 24 minutes of
running into them again, and routed 1,561 nets.

The third attempt passed both earlier stops but did not converge. Violations after each iteration::

  [INFO DRT-0199]   Number of violations = 8756.
  [INFO DRT-0199]   Number of violations = 1613.
  ...   1527, 315, 229, 205, 191, 185, 170, 166, 139, 133
  [INFO DRT-0199]   Number of violations = 128.

From the eighth iteration on it cleared about five markers an iteration, so the cap of 30 iterations
would have left markers and the stage's check would have failed. It was stopped during the fifteenth
iteration (126).

To see where the markers lie, the third attempt's inputs were routed once more outside make with
``ECO_ROUTE_END_ITERATION=5`` (``build/h_eco2/diag``), which left 205 markers: 159 shorts, 35 metal
spacing, 11 cut; 135 on Metal4 and 43 on Metal5. 158 of them name VDD or VSS, and 118 lie at x 700 to
1000 um, y 900 to 1000 um, over and beside ``u_chan0``, where r2's full route also had its last
markers. The next clusters are at ``u_bank6`` (x 500 to 600 um, y 300 um, 39) and near x 1200 um, y
700 um (21). This suggests that the 165 nets of ``u_chan0``, routed again for the DRT-1231 pins, crowd
Metal4 and Metal5 against the SRAM's supply straps, and that routing them all again stalls the router.

Figures
=======

========================== ============== ===================== ===============
figure                     routed (r2)    after repair,         after routing
                           extracted      estimated
========================== ============== ===================== ===============
setup WNS at slow (ns)     -2.853         -1.370                not reached
setup TNS at slow (ns)     -179.17        -568.94               not reached
hold WNS at fast (ns)      -0.093         +0.046                not reached
slew pins over             141            7                     not reached
capacitance pins over      82             4                     not reached
router violations          0              --                    128 when stopped
runtime                    1.7 min        8 min                 8 + 16 + 45 min
========================== ============== ===================== ===============

The estimated TNS after repair counts the placement estimate's pessimism on every changed net, and is
no forecast of the routed figure.

Checks
======

The stage fails when a check fails, and ``5_4_eco.odb`` is written only after all of them pass:
``flow/eco_check.tcl`` fails on any marker in the router's report, on any signal net with two pins or
more and no wire, and on worse WNS at slow (setup) or at fast (hold) on the ECO's own extraction than on
the routed input's. A missing report or log, or an unparsed slack line, fails it too. Each sub-check was
seen to fail on its bad input from ``tests/cases/eco_stage``. Since no ECO database was routed, the
cases ran against r2's routed database and its extraction in place of the stage's outputs::

  make FLOW_WORK=build/h_eco2 ECO_STAGE_WORK=build/h_eco2/eco_stage_testbase ECO_STAGE_THREADS=2 \
    -o build/h_eco2/results/ihp-sg13g2/ulrx_slice/base/5_4_eco.odb test-eco-stage
  ok router_violation.rpt: 1 router violations
  ok setup_worse.log: slow setup slack worse
  ok unrouted_net.tcl: unrouted nets
  3 passed, 0 failed

On those unchanged inputs the check itself passed (``eco check: clean``).

What failed or went unchecked
=============================

- No routed ECO database: the third routing attempt was stopped at 128 markers, so neither the stage's
  slack check nor ``final`` and the GDS ran on an ECO result. The next trial is to route again only the
  named SRAM pins' nets and their neighbours on the macro edge, not all 165, or else every net from the
  kept guides, which took 61 minutes in r2 at 8 threads.
- ``repair_timing`` lost 0.9 ns of estimated WNS in a step without a move (see above); whether the
  routed result keeps any of it was not seen.
- The layer RC proposed for global route was derived here and not tried.
- Two hold endpoints were left for setup slack, and hold in the ``shift`` mode is only covered through
  the flow's free scan inputs.
- Every session used 4 threads, so the runtimes above are not comparable with r2's 8.

Routing convergence trials
==========================

Later trials tried to make the ECO's detailed route converge on the same ``repaired.odb``, copied to
``build/h_eco3``. They ran with scratch copies of ``flow/eco_route.tcl`` in ``build/h_eco3/try_*``, each
with 4 threads, and the changed nets got their guides from ``global_route`` as before. None of them reached 0
violations, so no ECO database was routed and the stage's check was not run on one.

===== ================================ ======================================= ==================================== =========
trial wires taken out                  router                                  what stopped it                      runtime
===== ================================ ======================================= ==================================== =========
A     changed nets only                ``detailed_route -no_pin_access``       ``DRT-0215`` and ``DRT-0218`` on the 7 s
                                                                               pins of new hold cells
B     changed nets only                ``pin_access``, then                    ``DRT-1231`` on the three u_chan0    7.5 min
                                       ``detailed_route -no_pin_access``       pins of attempt 1, first iteration
D     changed nets, the six            full pin access, 64 iterations          ``DRT-1231`` on                      6.7 min
      ``DRT-0206`` nets, and the 8                                             ``u_chan0.u_mem/A_BM[28]``, first
      nets of u_chan0 pins within                                              iteration
      2 um of the three pins
C     every signal net, guides kept    full pin access, 64 iterations,         stopped by hand in the twelfth       49 min
                                       ``-drc_report_iter_step 5``             iteration at 581
===== ================================ ======================================= ==================================== =========

The routed database cannot lend its access points to the ECO. It keeps no preferred access point for the
1,194 signal pins of new cells or the 332 of resized ones, and with ``-no_pin_access`` the router stops
before routing (171 lines such as ``[WARNING DRT-0215] Pin eco_hold_24634936/X not covered by guide`` and
49 of ``[ERROR DRT-0218] Guide is not connected to design for net eco_hold_net_24634935``). The router does
not compute them itself, because its incremental pin access only follows cells changed within its own
session. ``pin_access`` in the routing session gives them access points, but it recomputes all the others
too. Compared with the stored ones, 368 of 220,497 signal pins moved, and the SRAMs' 4,862 pins have no
stored preferred access point either way. Trial B then stopped exactly as attempt 1 did, so the
``DRT-1231`` stops do not come from changed access points. The standing wires are clean, too:
``drt::check_drc_cmd`` over u_chan0 (x 560 to 1360 um, y 900 to 980 um) found no marker on r2's routed
database or on the repaired one. Trial D shows that taking out only a named pin's neighbours moves the stop
to the next pin on the macro's edge.

On this platform ORFS's ``detail_route.tcl`` passes only ``-droute_end_iter 64 -verbose 1
-drc_report_iter_step 5`` (r2's log). ``VIA_IN_PIN_MIN_LAYER``, ``VIA_IN_PIN_MAX_LAYER``,
``REPAIR_PDN_VIA_LAYER``, ``DB_PROCESS_NODE``, ``OR_SEED`` and ``OR_K`` are unset, so the iteration cap of 30
was the ECO route's only difference from the full route.

Trial C is the full detailed route with the guides kept. Violations after each iteration, against r2's
full route at 8 threads::

  iteration   0      1     2     3     4    5    6    7    8    9    10
  trial C     21826  3948  3637  1090  895  860  834  783  744  658  598
  r2          21444  3517  2751  284   169  148  128  117  94   52   49

Its iterations took 7:44, 5:37, 4:48, 3:20, then 0:40 to 3:04, and 9:55 for the tenth. After the tenth, 339
of the 598 markers lay on Metal4 and 170 on Metal5, 376 named VDD or VSS, and 429 lay at x 700 to 1100 um, y
900 to 1000 um, over u_chan0, where attempt 3 stalled too. r2's first detailed route alone took 29.5 minutes
at 8 threads, and its two antenna rounds about 27 more.

The stage now passes the flow's own router settings (``DETAILED_ROUTE_END_ITERATION``, and the via-in-pin,
PDN via and process node settings when they are set) and ``-drc_report_iter_step 5``. It still routes only
the changed nets, with up to three attempts. What was not tried is holding the standing wires by making
them special in a scratch session from the DEF, as the ECO notes for sky130hd describe. That would stop the
router from tearing up untouched nets at the SRAM's edge. Whether the repair's new cells beside u_chan0, or
its changed nets' guides, which global routing set with no regard for the standing wires, cause the
crowding over the macro was not established.
