==============================================
Astragalus-ULRX receiver slice: design review
==============================================

The architecture plan was reviewed before any design work. Concrete cases were worked through it step
by step, its budgets were recomputed, and only faults that could be shown with a failing case were
kept. Findings 1 to 10 come from that review and are fixed in the plan unless the table gives the
reason for none. Findings 11 to 14 came from a second reading, after the design plan had changed the
architecture, and rows 15 to 17 are decisions that the design plan made where the architecture plan
was silent. Rows 18 to 20 were found by the reference model, the testbench and the first placement,
rows 21 to 23 by the first routed layout and its sign-off run (s1), row 24 by a review of the RTL change
that followed, rows 25 and 26 by the clock-tree runs after it, and row 27 by the routed runs and the timing ECO.
Row 32 is a case that a mutant surviving ECO B's testbench raised.

The last column names the check that covers each row. Runs written as ``test=NAME`` are testbench runs,
which CI runs on every landing. Flow runs are recorded in ``runs/``, and ``scripts/check_floorplan`` is
the floorplan check that CI runs on the placed design. A check marked (planned) has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - 1
     - Two blocks come back to back. For the decode of the first to overlap the second's first pass,
       the second is loaded during the first's pass 1 and overwrites all 2,368 of its store words. When
       the first block's CRC then fails, its passes 2 and 3 equalize the second block's samples.
     - high
     - A new block may use the store only when the block in it can need no further pass: after its CRC
       has passed, or burst by burst during its last allowed pass, once the equalizer and the estimator
       have finished that burst. ``smp_ready`` stays low until then.
     - ``test=overlap``, with blocks whose CRC fails in passes 1 and 2, both checked against the model
       and ``smp_ready`` checked low while the store is held.
   * - 2
     - ECO B cannot be made within its limits. With the taps turned into the burst's phase, the base
       angle only steps by quarter turns, so synthesis keeps two accumulator bits and no fine rotation,
       and the ECO would need 22 flops and hundreds of gates against 16 and 150.
     - high
     - The equalizer rotates every sample by the burst's 12-bit phase plus a quarter turn per symbol, so
       the full accumulator and the rotator are live in the base. The angle stage keeps at least 2.5 ns
       of setup slack for the ECO's 12-bit adder (about 2 ns at the slow corner), and the ramp is
       referenced to symbol 74.
     - The 12 accumulator flops and the rotator in the synthesized base netlist (planned). The angle
       stage's slack in each placement and routing run in ``runs/``. The gate and flop count of the
       ECO B revision (planned).
   * - 3
     - The memory wrappers tie the BIST pins to 1. With A_BIST_EN at 1 the macro takes its BIST port,
       whose clock is constant, so no read or write ever happens.
     - high
     - The wrappers tie A_BIST_EN, A_BIST_CLK and the other BIST inputs to 0, and only A_BM and A_DLY
       to 1.
     - Every testbench run, which writes and reads all 15 macros through the kit's model. The gate-level
       runs of sign-off (planned).
   * - 4
     - A burst is short, lost or out of order (tag 17 with 100 samples). The store counters ignore the
       tag, so every later burst and every later block is shifted by 48 samples.
     - high
     - Each burst is placed by its tag, from a 64-entry table of first bank and address. A block opens
       only at burst 0, and a burst without exactly 148 samples is erased and not combined.
     - ``test=faults``, with a short burst, a missing burst and an out-of-order tag, and the block after
       them decoded.
   * - 5
     - Channel N is 100 um high, with 40 um halos on both of its pin edges. It must hold six banks'
       read registers, write pipeline and select, the ties of about 1,200 unused macro pins and hold
       cells on 450 macro inputs, which is 105% of its rows. Read registers pushed out of it miss the
       1.3 ns left after a 5.2 ns macro read.
     - high
     - Channel N is 140 um high (35% of its rows), taken from the center band. Tie cells are shared up
       to the fanout limit of 8.
     - ``scripts/check_floorplan``. The density map and the bank read path's slack at the first
       placement in ``runs/``. Hold at the fast corner after the clock tree (planned).
   * - 6
     - The estimator island's 140 um gap leaves 60 um of rows after the halos, and the read,
       partial-sum and 416 reference register bits alone fill 99% of it.
     - medium
     - Only the address and read registers sit between ``u_chan0`` and ``u_chan1``. The partial sums
       and reference registers sit at the island's east end, next to the lanes.
     - The island's placement and the 4-cycle channel-state read path's slack in the placement runs in
       ``runs/``. The same slack after routing (planned).
   * - 7
     - Row S2 holds ``u_bank6``, ``u_bank7``, ``u_soft0`` and ``u_soft1``, 2,402 um of macros. With
       90 um gaps it needs 2,582 to 2,672 um in a core 2,540 um wide.
     - medium
     - One 90 um gap between ``u_bank6`` and ``u_bank7``, 48 um to ``u_soft0``, and ``u_soft0`` and
       ``u_soft1`` abutted at x = 1,707 to 2,540 um.
     - ``scripts/check_floorplan`` (legal macros, orientation, pin edges) and the global route overflow
       in ``runs/``.
   * - 8
     - One domain is reset alone during a register access. After ``rst_n`` the acknowledge already in
       the synchronizer still rises, and after ``rst_reg_n`` the core performs a write with port values
       that the master no longer holds.
     - medium
     - The ``clk_reg`` side captures index, direction and write data when it takes a request, and the
       core uses only those. ``rst_n`` stops ``reg_ack`` from rising, and a caught access is performed
       after the core reset. The interface specification states the outcome of each case.
     - ``test=core_reset``, ``test=register_reset`` and ``test=both_resets``, with each reset at its
       minimum length in every half cycle of a register access, and an access in the first cycle after
       the reset. ``test=registers`` repeats the first access after each reset.
   * - 9
     - The cell estimate leaves out 400 to 2,900 tie cells and about 1,000 hold cells, so the rule of
       LANES nearest 32,000 placed cells may pick 4 lanes (620 cycles a burst pass).
     - medium
     - The cells that placement adds are estimated from the first placement before LANES is set. The
       rule itself stands, because 4 to 16 lanes (620 to 170 cycles) are accepted and the throughput
       goal follows LANES.
     - The first synthesis and placement counts in ``runs/``. ``test=workload`` prints LANES and the
       worst burst pass, which sign-off holds to 20 + 2400 / LANES cycles.
   * - 10
     - The locked ceiling of 64,000 cells lets through a netlist three times the 32,000-cell estimate.
     - medium
     - None. The estimate moves by half with synthesis settings alone, so the locked figure is a ceiling
       at twice it. The size is held by the LANES rule and by the count of placed cells against 32,000.
     - The placed cell count in ``runs/`` and in the README's table of targets.
   * - 11
     - With ECO B, the carrier-offset ramp would not reach the estimator if it read the store directly.
       Later passes would then estimate from samples that turn through up to a full revolution over a
       burst, while the equalizer sees them derotated.
     - high
     - The estimator's samples pass through the equalizer's angle adder and rotator, in alternate
       cycles, with a saved angle for each reader. At 16 lanes, where the equalizer needs the rotator in
       every cycle, a second rotator serves the estimator.
     - ``test=workload`` and ``test=overlap``, whose blocks fail their CRC twice, so passes 2 and 3
       estimate from rotated samples and are checked against the model through the output words. An
       ECO B run with a nonzero ramp (planned).
   * - 12
     - Block settings read live from the registers would decode an older block with a newer block's
       MCS when blocks overlap.
     - high
     - The settings are captured at each block's first accepted sample and travel with the block to its
       status word. Software may write the next block's settings once the current block's first sample
       has been accepted.
     - ``test=overlap`` and ``test=workload``, whose back-to-back blocks have different settings, with
       each block's settings written while the block before it is still in its passes. A run that
       writes BLOCK_CFG right after a block's first sample has been taken (planned).
   * - 13
     - A short or missing last burst leaves the block open until the next block's first sample, which
       can be any time later.
     - medium
     - After IDLE_LIMIT cycles with ``smp_valid`` low the open block closes, and its incomplete and
       missing bursts are erased.
     - ``test=idleclose``
   * - 14
     - A core reset acting at once on the ``clk_reg`` side races the port's own edge. The port can see
       the acknowledge and take the read data while the core reset clears that data, so a read is
       acknowledged with a wrong value.
     - medium
     - ``rst_n`` is first synchronized into ``clk_reg``, where it stops ``reg_ack`` from rising, and only
       then asserts the core reset. The minimum ``rst_n`` length of 4 ``clk_reg`` periods covers that
       synchronizer.
     - ``test=core_reset``, with a read in flight when ``rst_n`` falls, and ``test=both_resets``.
   * - 15
     - The plan leaves the equalizer's soft output open. A soft-output traceback keeps a decision and a
       reliability for 16 states over a window of tens of steps. At 32 steps with 6-bit reliabilities
       that is 3,584 flip-flops, and every macro is already in use.
     - medium
     - The soft value of a symbol is taken from the path metrics three symbols later, as the difference
       between the best metrics of the states with that bit at 0 and at 1. Three symbols is the oldest
       bit that the 16-state register still holds, so no memory is needed. The loss of soft-value
       quality against a full traceback is accepted.
     - ``test=workload`` and ``test=formats``, bit for bit against the model.
   * - 16
     - The plan runs the estimator while the block loads, so that all 64 entries are ready when loading
       ends. When blocks overlap, the next block loads during the last pass of the one before, when the
       estimator and the shared rotator are busy with that pass, so this needs a second sample path.
     - low
     - The estimator runs ahead of the equalizer (up to two bursts, row 19) in every pass, the first included. This costs
       one burst's estimate at the start of each pass, which falls in the time between passes. A pass
       starts only after its block has closed.
     - ``test=workload`` (block latency against PASS_CYCLES) and ``test=overlap``.
   * - 17
     - The plan asks for a traceback depth of at least 48 steps in overlapping windows for trellises
       longer than 256 steps (MCS-3 with 314 and MCS-4 with 370). Starting a traceback from the best
       state needs a 64-way comparison of path metrics.
     - low
     - Every traceback starts from state 0. At the end of the trellis this is exact, because of the tail
       bits. For a long trellis the first traceback starts at step 255 and keeps steps 0 to 207, a depth
       of 48 that fits the 256-word survivor memory.
     - ``test=formats``, with MCS-3 and MCS-4 blocks bit for bit against the model.
   * - 18
     - With the decoder input scaled as A >> (log2 R + 2), a weak block with 16 repetitions reaches the
       decoder as mostly 0 and -1, because the sum grows as R in signal but only as the square root of R
       in noise. In the model a 16-repetition MCS-1 block at -6 dB SNR passed its CRC in 0 of 12 runs.
     - medium
     - The shift follows the square root: A >> (2 + ceil(log2 R / 2)). The same blocks then passed in 12
       of 12 runs. The specification, the model and the decoder use this scale.
     - Model runs recorded in ``runs/bench.rst``; ``test=workload`` and ``test=reps16`` bit for bit.
   * - 19
     - A data-aided estimate takes about 550 cycles from command to entry, while a burst pass is 320 at
       8 lanes. With the estimator issued only one burst ahead of the equalizer, passes 2 and 3 took
       about 557 cycles a burst, and PASS_CYCLES did not show it, because it counts each burst from the
       later of its command and the previous burst's end.
     - high
     - Control lets the estimator run two bursts ahead of the equalizer.
     - ``test=workload``, block latency from the last sample to the first word against the bounds that
       the reported figure implies.
   * - 20
     - The first synthesis counted about 49,600 logic cells at 4 lanes, and placement 61,000 cells, twice
       the 32,000-cell estimate, so LANES follows the sizing rule to 4 and a burst pass takes up to 620
       cycles.
     - medium
     - LANES = 4. The size against the estimate stays listed in ``signoff/pending``. Sharing the 4,156
       tie cells of flops without a reset is the next saving.
     - Runs p1 and p2 in ``runs/``.
   * - 21
     - ECO B advances the estimator's saved angle as well as the equalizer's. In the base the estimator's
       reader starts at angle 0 and steps by 1,024, so synthesis keeps only its two top bits
       (``u_eq.u_est_reader.angle[10]`` and ``[11]``). ECO B would then add 12 flops for the increment
       register and 10 for the missing angle bits, 22 against the limit of 16.
     - high
     - Each reader's angle register and 12-bit adder form the module ``eq_angle``, which synthesis keeps
       as a level of hierarchy, so the constant start and step are not folded and all 12 estimator
       flops stay (``u_eq.u_est_reader.u_angle/angle[11:0]``). ECO B then adds the 12 flops of its
       register and no angle flops. This is an RTL change after freeze and needs a new implementation.
     - ``make eco-ready``, check "estimator angle".
   * - 22
     - The tree builder balanced some clock gates' branches late. In run r2 the equalizer's weight
       registers (behind ``u_eq.u_trellis.u_w_gate``) were clocked 0.46 ns after the clock's mean at
       placement and about 1.0 ns after it at global route, so the lanes' branch metrics missed setup
       by 0.7 ns after routing.
     - medium
     - Run r4 moved such gates' clock pins up the buffer chain and made the port paths worse, because
       their budgets count from the registers' mean arrival while a gate's enable is captured at its own
       clock pin. Each clock gate is now copied for every group of up to eight of its registers and
       placed among them before the tree (``flow/clock_gates.tcl``), so every gated branch ends in a
       small local tree, and ``flow/report_cts.tcl`` fails on a gated group more than 0.15 ns from the
       ungated registers' mean.
     - Runs c2 and r10, ``make cts``.
   * - 23
     - A few long nets in the sample store's bank select showed only on the routed wires: a nor3_1 drove
       0.21 pF with a 4 ns slew, 2.1 ns of setup miss in run r2.
     - medium
     - The store's structure is changed (RTL after freeze, for run s1): each bank registers a one-hot
       select bit per reader at issue, which gates that bank's read register locally, and an OR over the
       banks feeds the reader's response register. No 4-bit bank number reaches every bank any more.
     - Runs r6 and later, slack and capacitance on the store's nets.
   * - 24
     - Review of the change in row 23: flat synthesis merged each bank's AND with another bank's term of
       the OR into one a22oi or a221oi cell. 250 such cells combined two banks, 121 of them a north bank
       with a south bank (banks 0 and 9, 1.5 mm apart, in 20 cells), so each select bit reached 143 to 194
       cells across the die and the long select nets came back.
     - high
     - Each bank's read register, clock gate, select bits and AND gates form the module
       ``smp_bank_read``, which synthesis keeps as a level of hierarchy, so only the gated words leave a
       bank. Banks 0 to 5 and banks 6 to 9 are merged separately and meet at the reader.
     - Runs r6 and later, the select nets' capacitance.
   * - 25
     - After the tree in runs r8 and r9 the worst setup paths (-0.616 ns) ran from the ingress's head
       select into ``bank_count`` and ``address_count`` through the multiply by 37 and division by 10 of
       the burst's first store word, about 25 gates in series.
     - medium
     - The ingress selects among the 64 constant results instead, as the equalizer's readers already
       did (RTL change after freeze).
     - Run r10, slack on ``u_ingress``.
   * - 26
     - Setup repair's rebuffering move strung 25 to 35 ``sg13g2_buf_1`` cells in series on one ingress
       path in runs r5 to r7, about 3 ns, and then stopped on it (-0.95 ns after the tree in r6).
     - medium
     - Setup repair runs without that move (``SETUP_MOVE_SEQUENCE``). Long nets are still buffered by
       ``repair_design``.
     - Run r9, no ``rebuffer`` cell after the tree.
   * - 27
     - Nets cross ``u_chan0`` above its Metal1 to Metal4 blockage, next to the macro's Metal4 supply pins
       and the grid's Metal5 straps. The last router markers of runs r2 and r10 stood there, and every
       incremental route of the timing ECO stalled there (128 markers after 14 iterations; 598 after 11
       with every net rerouted from its guides), so the ECO cannot reach ``final``.
     - high
     - Just before global routing, ``flow/macro_routing.tcl`` puts a Metal4 obstruction over every
       memory and a Metal5 obstruction over ``u_chan0`` and ``u_chan1``. Vertical crossings then use
       TopMetal1, and the horizontal nets that ran over the island on Metal5 go round it. Metal4 alone
       (a7) still left wires dropping into the outline to reach Metal5 tracks there. Blockages in the pin
       gaps (a5) and a region adjustment (a4) did not help. The ECO stage also reroutes any net left in
       the full route's markers.
     - Runs a2, a4, a5, a7 (not converging) and a8 (0 markers after 21 iterations and after each
       antenna round).
   * - 28
     - The estimator's rotator drove its gain removal and 10-bit limit (about 27 gates, 3.8 ns at slow)
       straight into the entry registers, which sit between ``u_chan1`` and ``u_chan0``, 140 um away
       and round ``u_chan1``. The worst setup paths of run s2 (-0.655 ns, ``u_chest.u_rotate.y[7]`` into
       ``u_chest.entry_taps[95]``) and of run a1 at global route (-2.98 ns, which repair could not
       reduce) were these.
     - high
     - The rotator registers each tap after the gain removal, one cycle after ``ROTATE_OUT``, and
       ``tap_valid`` and ``done`` move with it, so the entry and the solver see the same order (RTL
       change after freeze). The burst pass grows from 597 to 598 cycles.
     - Bench 15 of 15 with the cycle count, mutants; run a2 at global route.
   * - 29
     - Hold at the fast corner read +0.030 ns on the flow's global-route estimate and -0.148 ns at sign-off
       (run s3, 88 endpoints). Endpoint by endpoint, the banks' write data pins read 0.26 to 0.40 ns more
       slack on the estimate than extracted, because the fast corner's wire estimate had been scaled up
       for setup (0.19 pF estimated on a net that extracted to 0.07 pF). Scan paths between registers read
       about 0.14 ns more, because the extracted tree spreads the clock arrivals more than the estimate.
     - high
     - The fast corner, where the flow repairs hold, takes the platform's wire RC at sign-off's 12% down,
       and hold is repaired with a margin of 0.15 ns (commit e6e4263). ``make correlate`` sets the
       estimate against extraction endpoint by endpoint.
     - Run a9's correlation on a8's layout; run s4 for the effect at sign-off.
   * - 30
     - The estimator's island between ``u_chan1`` and ``u_chan0`` went from 0.61 of its free area at
       placement to 0.89 after global route (run a8). The legalizer then put hold buffers and antenna
       diodes of ``u_chan1``'s pins behind the macro, and s3's slew and capacitance misses were those
       nets.
     - medium
     - Five middle rows of the island are kept free during global placement (``flow/island_room.tcl``)
       and opened after it. After global routing's repairs, ``flow/global_route_post.tcl`` brings every
       cell of a memory pin net from behind the macro to the rows in front of its keep-out and legalizes
       it with every other cell locked; the timing ECO stage does the same and places its hold cells at
       memory pins in front of the keep-out. The free rows cost 0.42 ns of setup on the global-route
       estimate (run a9), so s4 ran without them: 40 cells stayed behind ``u_chan0`` and ``u_chan1`` and
       its detailed route stalled on nets across them (124 markers after 11 iterations). Run a9b, with
       them, left none behind.
     - Runs a9, a9b (global route) and s4 (detailed route stopped).
   * - 31
     - With Metal4 and Metal5 obstructed over ``u_chan0`` and ``u_chan1``, the global router still sends
       nets across them on TopMetal1 (bank read data to the readers, repair buffer nets, up to 655 x 828
       um). Their stacks crowd the memories' edges and TopMetal1's tracks: 54 of the 64 markers left after
       four iterations of a9b's detailed route lie over the two memories, and the first guides-tiles
       iteration then works on those long nets on one thread for hours (a9b: over three hours; a8: 23
       minutes).
     - high
     - TopMetal1 is obstructed over the two memories as well (``flow/macro_routing.tcl``, commit
       6e4537e), so that the global router takes those nets round the island. Run a12 (s5's tree with
       the obstruction): global route 0 overflow, 5,993,071 um against 6,048,604, setup -1.630 ns after
       repair against -1.706; detailed route 23523 3325 2720 57 2 2 0 markers in seven iterations (about
       25 minutes at 7 threads), the fifth iteration no longer long, then three antenna rounds to 0
       markers and 0 antenna violations, 56 minutes in all.
     - a9b's route repeated to its fourth iteration with a marker report after each (run a9 record);
       run a12's detailed route.
   * - 32
     - ECO B takes the ramp load from ``first_waiting``, which the head's valid bit does not qualify. If
       the head takes a word in every cycle where it is free, as with the surviving mutant
       ``u_store.rsp_valid[0]`` stuck at 1 in the head load (ECO B's draws in runs r16 and s12), an empty
       head holds the in-flight first tag of the next burst, and the armed load comes before the burst's
       first word arrives.
     - low
     - None. The early load only prepares the start angle sooner, so a burst's first sample can leave a
       few cycles earlier, which the specification leaves free. Every event of the angle register keeps
       the plan's order and values, so no sample's angle changes. Without the mutant no ramp load is
       taken while the head is empty, which the same proofs show.
     - ``make eco_b-prove-mutants`` and ``test-eco_b-prove-mutants`` (run q1).
   * - 33
     - Row 7's fix abuts ``u_soft0`` and ``u_soft1``. Each of the two memories draws Metal1 0.06 um inside
       its side edge, so abutted they leave 0.12 um between their Metal1 against the kit's 0.18 um (M1.b):
       101 markers at x = 2,273 um in run s13's main deck, the first run with the kit's extra rules. Row 7
       was checked only against the macros' outlines.
     - high
     - The two buffers stand 1.92 um apart (``flow/floorplan.tcl``), under the rows' side keep-out, so no
       cell stands in the gap; this clears M1.b and the kit's 1.8 um between n-wells of different nets
       (NW.b1). ``scripts/check_floorplan.tcl`` holds every two macros 1.8 um apart and the buffers to
       their gap, and fails on the old floorplan and on ``tests/cases/flow/floorplan_macro_space.tcl``.
     - Run s13's DRC reports; run s14 rebuilt from the floorplan with the gap.
   * - 34
     - The clock tree builder clusters sinks by distance alone, so a tree net can reach registers on the
       far side of a memory. In run s14 (the layout with row 33's gap) two nets did: the leaf of the
       gated group ``u_eq.u_channel.sum_clk_leaf16`` from north of ``u_chan0`` into the estimator island,
       and ``clknet_6_61_0_clk_regs`` from under ``u_surv`` to two registers of ``u_store`` in channel N.
       Four clock pins read 196 and 183 ps at typical against the specification's 150 ps, and sign-off's
       clocks check failed. s12's tree, on the abutted floorplan, read 142.37 ps.
     - high
     - The timing ECO stage gives each group of register clock pins over 0.175 ns at slow (1.25 times
       typical on its extraction) a buffer at their mean, before its repairs (``flow/clock_slew.tcl``). On
       s14's routed database it finds those four pins and inserts two buffers. Clustering in the tree
       builder itself was not changed, since that redoes the flow from the tree.
     - Run s14's clocks check; run s15, s14's route through the new stage.
   * - 35
     - The timing ECO stage repairs on the extraction of its input, routes the nets that it changed and
       extracts again, but nothing repairs on that last extraction. In run s16, ECO A's stage buffered 12
       of the revision's nets (``repair_design``), and after their route the base's worst path
       (``u_eq.u_channel.head_q[10]``) read +0.036 ns at slow against +0.064 ns before, one net on it
       2 fF heavier; hold went from +0.055 to +0.054 ns. The stage's check failed any slack that ended
       worse, so ECO A had no GDS.
     - medium
     - When the check fails on slack alone, the stage repairs again on the last extraction, routes the
       changed nets and extracts again, up to three rounds (``mk/eco_stage.mk``). The check fails a
       corner's worst slack that ends under both its value before the stage and the stage's margin, so a
       change of a few picoseconds above the margin passes. ``tests/cases/eco_stage`` has a bad input for
       each corner against the margin.
     - Run s16's ECO A stage; run s17, the second round on its files.
