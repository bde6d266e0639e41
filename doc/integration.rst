=================================================
Astragalus-ULRX receiver slice: integration notes
=================================================

``ulrx_slice`` is one of the four receiver slices of the uplink baseband. It is a flat, wire-bound block
in IHP SG13G2 that holds 15 SRAM macros, runs on two asynchronous clocks (``clk`` at 137 MHz and
``clk_reg`` at 50 MHz) and has full scan. Samples come in from the front end on the west edge, decoded
blocks leave for the MAC on the east edge, and the register port and the test pins sit on the south
edge. What the ports and registers do is specified in the interface specification, and the floorplan and
clocking in the design plan. Here we collect what the chip needs to place, supply and time the block.

The layout described here is run s16's, signed off in run s17: ``make signoff`` takes the base from
synthesis through routing, the timing ECO stage and ``final``, then lays out each ECO revision on the
base's final database, and signs off all three. The README gives each revision's verdict. Some of the project's own checks are
open (section Open). Each measured figure below names its run from the table of runs; figures of the
outline and the floorplan that s16 did not change keep the run that first measured them.

Outline and layers
==================

The die is a rectangle of 2,700 x 1,701 um. The core is inset by 10.08 um at the west and east edges and
by 11.34 um at the south and north edges. It was sized at RTL freeze from the frozen netlist at 46%
utilization of cells and macros, 1.6 wide to 1 high (the design plan, section Floorplan), and it stays
fixed for the ECO revisions.

============================ ================================ =====
figure                       value                            run
============================ ================================ =====
die                          2,700 x 1,701 um (4,592,700 um2) s9
core                         2,679.84 x 1,678.32 um           s9
starting utilization         47.1%                            r10
standard cells, routed       66,029 and 2,103 antenna diodes  s16
cells and macros over core   53.2%                            s16
signal wire                  4,752,117 um, 476,966 vias       s16
power over the busy window   101.4 mW at fast                 s16
============================ ================================ =====

The block uses Metal1 to TopMetal1, and its signals route on Metal2 to TopMetal1. The LEF view blocks
each layer that the block uses over the whole outline. Only TopMetal2 is free above it, and that layer
belongs to the chip grid.

Pins
====

The 158 signal pins follow the data flow. ``flow/pins.tcl`` gives each group an edge and a span between
the macro rows, and the pin placer orders the pins inside that span. We take the exact positions from
the LEF view. The flow keeps the platform's pin layers, which are Metal3 on the west and east edges
and Metal2 on the south edge. The spans below are worked out from the script's rules and the macro rows
of the design plan (section Floorplan), in die coordinates.

====== ========================================================= ===== ========= =========================
edge   pins                                                      count layer     span (um)
====== ========================================================= ===== ========= =========================
west   ``clk``, ``rst_n``, ``smp_valid``, ``smp_ready``,         28    Metal3    y 388.3 to 1,291.7
       ``smp_iq[15:0]``, ``smp_tag[7:0]``
east   ``dec_valid``, ``dec_ready``, ``dec_data[31:0]``,         35    Metal3    y 408.3 to 1,170.7
       ``dec_last``
south  ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_ack``,     95    Metal2    x 1,688.6 to 2,680.0
       ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_rdata[31:0]``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
top    ``VDD``, ``VSS``                                          2     TopMetal1 straps over the whole core
====== ========================================================= ===== ========= =========================

The west span lies between rows S2 and N2 with 20 um to spare at each end, the east span between the
keep-out of the soft-bit buffers and the survivor memory, and the south span in the corner that row S1
leaves open east of ``u_bank9``. The front end sits in the far corner by the radio interface, and the
west budget leaves no room for pipeline flops on its route, so we ask the chip to keep that route short
and direct.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The chip brings one voltage, because the SRAMs' array
supply (``VDDARRAY!``) is tied to ``VDD`` inside the block. The supply pins are the block's TopMetal1
straps, 2.2 um wide, which run north to south over the core with a VDD and a VSS strap in every 75.6 um
and an offset of 13.6 um (``flow/pdn.tcl``). Metal1 rails feed the rows from them,
and Metal5 straps every 15 um join the macros' Metal4 supply pins to them.

The chip grid's TopMetal2 straps run east to west across the block, and the interface specification
(section Integration notes) takes them to run every 75.6 um, the pitch of the block's own straps. We place
them by the same rule as the block's straps, measured from the core's lower edge instead of its left edge:
a VSS strap 13.6 um from the edge and a VDD strap half a pitch later, in every 75.6 um. The chip places a
TopVia2 at every crossing of a TopMetal2 strap with a TopMetal1 strap of the same net, and these crossings
are the block's feed points, 770 on VDD and 828 on VSS. ``scripts/feed_points.tcl`` finds the straps in the
floorplan database, checks them against this rule and writes the points for sign-off
(``signoff/ulrx_slice.feeds.toml``). A chip grid on another pitch or offset needs the script run again.

Sign-off takes the block's power over the busiest phase of the workload, in which a block loads while the
block before it runs its pass and the one before that is decoded (design plan, section Busiest phase), and
at the fast corner, where the drop is the largest share of its supply. The drop is measured from the feed
points, and the chip grid's drop up to them adds to it, so the chip's grid can take the chip's limit less
the block's drop.

=================================================== ======================================= =====
figure                                              value                                   run
=================================================== ======================================= =====
specification's limit on the block, per rail        2%
power over the busy window at fast                  101.4 mW                                s16
block drop from the feed points, fast, 1.32 V       0.110% (1.45 mV) on VDD, 0.115% (1.52   s16
                                                    mV) on VSS
share left to the chip grid                         1.664% of the rail                      s13
worst current density against the kit's limit       0.24 of Metal1's limit (make em)        s16
=================================================== ======================================= =====

Release 1.0's figure, 0.175% on s9's layout, was taken at 66.42 mW over the whole workload at typical and
fed over the whole length of the TopMetal1 straps. Over the busy window at typical the drop is 2.09 mV with
either feed (run i1), so the feed points cost nothing. The worst node lies in the channel between bank 7 and
soft buffer 0, at (1840, 287) um, next to a clock buffer, and the clock tree draws the same in every
window, so the busier window leaves that node's drop as it was. On VSS the whole workload gives more
than the window at typical (0.123% against 0.104%, run b1), at a leaf of the equalizer's gated reference
clock, so one window does not give every rail's worst. At fast the whole workload gives 81.8 mW, 0.180% on
VDD and 0.128% on VSS (run i2, s13's layout), so VSS is again worse over the whole run, but VDD's 0.336% over
the window stays the largest drop of either rail.

The share left to the chip grid stays the one given with release 1.1's checks, 2% less release 1.0's
layout's 0.336% on VDD (s13), so the chip's budget does not move with each layout. s16's drop is below
that on both rails. The other corners and the whole workload, the paragraph above, were measured on
release 1.0's layout and were not run on s16's.

The flow's own final report (``6_report.log``) prints a worst drop of 4.31% on VDD and 3.05% on VSS on the
same layout. Run i1 traces it: the feed model changes it by less than 0.3 mV, the database's Metal1
resistance (ten times the kit's, written by the platform's timing RC) makes it 48 mV instead of 13 mV, and
the flow's vectorless activity gives 266 mW, four times the workload's, with a hot spot under the
estimator's solver. It is not the specification's figure. Our own run of the same analysis with sign-off's
instance powers and the kit's resistances still shows 21 mV at that spot, where sign-off shows about 1 mV,
and that difference is not explained (run i1).

The grid's current density is checked by ``make em`` on the segment currents of sign-off's IR analysis,
against the SG13G2 Process Specification's maximum DC current densities for 11 years at 105 C. The
specification gives no figure at 125 C. Signal and clock nets are not checked, because sign-off writes
currents only for the supply nets and the flow has no current-density analysis of signal wires. At the flow's
default activity (run m1, 265 mW, the database's resistances) the Metal1 rails under the estimator's solver
carry up to 2.19 times their limit. Over the busy window with the kit's resistances the worst Metal1
segment carries 0.39 of its limit at fast on release 1.0's layout (s13), 0.25 at typical and 0.23 at
slow (run i1), and every other layer less than 0.07 of its own. On s16's layout it is 0.24 at fast.

Clocks and resets
=================

=========== ====== ================ ================ =====================================================
clock       edge   ``func``         ``shift``        insertion delay at the registers
=========== ====== ================ ================ =====================================================
``clk``     west   137 MHz, 7.30 ns 25 MHz, 40 ns    2.950 ns mean at slow (2.720 to 3.569), 1.385 ns at
                                                     fast, extracted (``make measure-layout`` in s16)
``clk_reg`` south  50 MHz, 20 ns    25 MHz, 40 ns    0.440 ns mean at slow (0.434 to 0.445), 0.195 ns at
                                                     fast, extracted (s16)
=========== ====== ================ ================ =====================================================

The two clocks need no phase relation. Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both
modes, with 5% OCV, setup at slow_1p08V_125C and hold at fast_1p32V_m40C. The late end of ``clk`` is the
bank read registers, which are clocked behind their macros on purpose. The figures above are from
``make measure-layout`` on s16's extracted layout (limit 3.5 ns on the mean of ``clk`` at slow).

Both resets are asynchronous and active low, and both clocks must run while either is asserted.
``clk_reg`` may stop while no register access is in flight and neither reset is asserted. The chip
needs no timing relation between a reset and a clock, because the block's constraints bound the reset
paths inside it to 7.30 ns.

============= ====== ============================== ===================================================
reset         edge   minimum length                 resets
============= ====== ============================== ===================================================
``rst_n``     west   80 ns (4 ``clk_reg`` periods)  the core on ``clk``, register file included
``rst_reg_n`` south  40 ns (2 ``clk_reg`` periods)  the register port's own side on ``clk_reg``
============= ====== ============================== ===================================================

At power-up both resets are asserted together for at least 80 ns, and they may be released in either
order. What each reset does to a transfer in flight is given in the interface specification, section
Resets.

Port budgets
============

The budgets are the time taken outside the block, in ``func`` mode, counted from the port's clock at
the mean arrival of the block's registers (the constraints use the register nearest that mean as the
reference pin). The chip's clock must therefore reach the front end's, the MAC's and the register
master's flops in step with the block's registers, which sit about 3.0 ns behind the ``clk`` pin at slow
in s9. Every minimum delay is 0 ns for hold. Every input is taken to be driven by ``sg13g2_buf_4``, and
every output to carry 20 fF. The Liberty views leave that driver out, and the chip times its own driver at
the pins.

========================================================== =========== ======== =============== =====
ports                                                      clock       period   input or output share
========================================================== =========== ======== =============== =====
``smp_valid``, ``smp_iq``, ``smp_tag``, ``smp_ready``      ``clk``     7.30 ns  4.75 ns         65%
``dec_ready``, ``dec_valid``, ``dec_data``, ``dec_last``   ``clk``     7.30 ns  3.3 ns          45%
``reg_*``                                                  ``clk_reg`` 20 ns    8.0 ns          40%
``scan_in[6:0]``, ``scan_out[6:0]``                        ``clk``     7.30 ns  2.92 ns         40%
``scan_in[7]``, ``scan_out[7]``                            ``clk_reg`` 20 ns    8.0 ns          40%
every port in ``shift``                                    its clock   40 ns    16.0 ns         40%
========================================================== =========== ======== =============== =====

All outputs come straight from registers. Port registers are clocked within 0.5 ns of their clock's
mean arrival, which run s16 met (0.262 ns at most, at slow). ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` at sign-off. The
Liberty views do not time them, nor ``reg_wdata[31:16]``, which no register reads.

Scan
====

Scan is full, with eight chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are
on ``clk`` and chain 7 on ``clk_reg``, so no chain crosses a clock domain and no lockup latch is needed.
In run r10 the chains hold 1,044 or 1,045 registers on ``clk`` and 71 on ``clk_reg`` (7,381 in all), and
``make scan-shift`` shifted through every chain of s16's final netlist.

=========== ============= =========== =====================================================================
mode        ``scan_mode`` ``scan_en`` the block
=========== ============= =========== =====================================================================
``func``    0             0           runs normally
``shift``   1             1           shifts every chain, takes both resets straight from their ports,
                                      opens every clock gate and holds the memory enables off
=========== ============= =========== =====================================================================

In ``shift`` the tester drives both clocks at 25 MHz from separate pins with no fixed phase, and holds
both resets high while shifting.

Revisions
=========

All three revisions have the same ports, pins, pin order and outline, which the ECO revisions' sign-off
configurations hold to the base's routed database. They keep the cell name ``ulrx_slice``, and a chip takes
one of them. Each ECO revision is the base with its own patch, so
ECO B does not contain ECO A. The differences are in two registers, which read as zero in the base.

======== ====================== ============================================== ========================
revision sign-off name          registers 0x06 and 0x07                        at reset values
======== ====================== ============================================== ========================
base     ``ulrx_slice``         both reserved, read as zero, writes ignored    as specified
ECO A    ``ulrx_slice-eco_a``   ERASE_THRESHOLD at 0x06, read/write, 10 bits   exactly as the base
                                (9:0), burst erasure
ECO B    ``ulrx_slice-eco_b``   OFFSET_INCREMENT at 0x07, read/write, 12 bits  same output as the base,
                                (11:0, two's complement), carrier-offset ramp  burst passes up to four
                                                                               cycles longer
======== ====================== ============================================== ========================

In ECO A a burst whose energy is below the threshold is not combined, and software that wants one
threshold for a whole block writes it while STATUS shows no pass running. In ECO B the increment sets a
carrier-offset ramp, and software writes it only once every block opened before the write has been sent.
The interface specification of each revision gives the full outcome. ECO A adds 11 flops and 106 gates, and
ECO B 15 flops and 135 gates, within the specification's 16 and 150 (``scripts/eco_count.py`` in run s16,
against its base netlist). ECO B keeps the base's two angle accumulators and connects only their
step, start and load pins again.
The new flops join existing clock leaves and chains. The chain lengths, and with them the test
patterns, therefore differ by revision.

Hand-off views
==============

``make views`` builds every view of the base from the final database into ``build/flow/views`` and checks
each one before it takes its final name. The views are not committed. Run s16 built and checked the
base's views on its final database. ``make signoff-revisions`` builds each ECO revision's views the same
way, from the revision's own final database; run s17 built and checked both revisions' views.

================== ======================================================== =================================
target             view                                                     state
================== ======================================================== =================================
``views-gds``      ``ulrx_slice.gds`` (from ``make final``)                 built in s16
``views-lef``      ``ulrx_slice.lef``, abstract with supply pins on         built in s16
                   TopMetal1 and TopMetal2 left free
``views-lib``      ``ulrx_slice_slow_1p08V_125C.lib``,                      built in s16
                   ``ulrx_slice_typ_1p20V_25C.lib``,
                   ``ulrx_slice_fast_1p32V_m40C.lib``, ``func`` mode
``views-netlist``  ``ulrx_slice.v`` and ``ulrx_slice.pg.v``, without fill,  built in s16
                   tap and end-cap cells
``views-spef``     ``ulrx_slice_<corner>.spef`` for the same three corners  built in s16
``views-sdc``      ``ulrx_slice.sdc`` (``func``), ``ulrx_slice_shift.sdc``, built in s16
                   ``ulrx_slice_final.sdc`` (the flow's own)
ECO A, ECO B       every view above, from the revision's final database     built in s17
================== ======================================================== =================================

Each SPEF view carries sign-off's RC at its corner. The kit has one set of extraction rules, so the
extracted capacitance is taken 12% up at slow, as extracted at typical and 12% down at fast, with the
resistance as extracted, and each Liberty view is timed on its corner's SPEF. In s16 the slow SPEF holds
1.1200 times the typical one's net capacitance and the fast SPEF 0.8800 times (run v1). The fast Liberty
view uses the SRAMs' -55 C view, since they have none at -40 C. The Liberty views time ``func`` only, and
the chip times ``shift`` from the netlist, the SPEF and ``ulrx_slice_shift.sdc``.
Both mode SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, and the chip's timing tool needs
that file to read them.

Open
====

Each item below stands in the pending list of the sign-off configuration or in the README, section Open.

============================================= ===================================================== =====
item                                          figure                                                run
============================================= ===================================================== =====
ECO readiness                                 room near the angle stage, 182 cells against 300      s16
placed size                                   68,132 cells against the 32,000-cell estimate         s16
gated clock groups (tree report's own limit)  3 groups 0.160 to 0.165 ns late against 0.15 ns       s9
density rules                                 not run
============================================= ===================================================== =====

Run s12 built and signed off all three revisions at f809fbb, which is release 1.0. Run s16 built the
base and both revisions of the current RTL; the revisions' sign-off is open (README, section Open).
