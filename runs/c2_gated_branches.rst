===========================================
c2: gated clock branches and clock-pin slew
===========================================

Run with ``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/h_cts FLOW_VARIANT=base NUM_CORES=4
PRE_CTS_TCL=flow/clock_gates.tcl do-4_1_cts`` on a copy of r2's ``3_place.odb`` and ``3_place.sdc``, so the
placement is r2's. The figures come from ``flow/report_cts.tcl`` on placement parasitics.

Note that r2's ``4_cts.odb`` is byte for byte r4's retapped tree (dated 01:00, written 03:23), so the "before"
column is r1's ``4_cts.odb``, which is r2's tree on the same placement (the same ``3_place.odb``).

Cause
=====

The tree builder gives each clock gate a tree of its own and then balances the gate's clock pin against the
ungated leaves with delay buffers. Several gates have registers spread over the core: the 30 weight registers
behind ``u_eq.u_trellis.u_w_gate`` span 730 by 380 um, because each feeds all eight lanes, and the estimator's
``u_read_gate`` and ``u_sum_gate`` registers span about 1,000 um. Their trees had six to eight levels with long
leaf wires. The builder underestimated their delay, so those registers were clocked 0.27 to 0.34 ns after the
ungated registers' mean at placement, more on routed wires, and the long leaf wires gave the clock-pin slew.

Run r4 moved such gates' clock pins up the chain. Its global-route report shows why the port paths got worse.
The worst paths run from ``scan_en`` to the scan enable of clock gates (``u_dec.u_acs.u_metric_gate.u_cell/SCE``,
-0.95 ns). Their input delay counts from the register nearest the mean arrival (4.49 ns there), while the
gating check is captured at the gate's own clock pin (2.70 ns), so such a path loses the whole distance between
the gate and the registers, and moving gates earlier adds to it.

Fix
===

``flow/clock_gates.tcl`` runs ahead of the tree. It copies every clock gate once for each group of at most eight
of its registers (split by halving the group's box along its longer side), places each copy at its registers'
centre and repairs the enable and scan enable nets that the copies load. The bank read gates stay whole. 56
gates got 581 copies, and repair added 244 buffers on 94 nets. Each gated branch then ends in a small local tree
that the builder balances well, and the copies' clock pins sit near the leaves, which helps the gating checks.

``flow/cts.tcl`` keeps the fanout split, the bank read delay buffers, the second read of the constraints, repair
and legalization. The bank step now finds the read gates and registers by name pattern instead of counting ten
banks of 64 registers. It adds two steps before the constraints are read again:

- A gated group more than 0.15 ns later than the ungated registers at slow moves its gates' clock pins up the
  tree, to the first net within three buffers that has room under the fanout limit of 8. Try 4 moved the three
  small ``u_comb`` groups (0.19 to 0.23 ns late).
- A clock pin over 140 ps at slow gets its own buffer halfway from its driver. Three registers had it, for
  example ``u_store.read_issued[6]``, which stood 1,000 um from its net's driver.

``flow/report_cts.tcl`` now reports each gated group (a gate with its copies) against the mean of the registers
behind no gate, and fails when a group's mean is more than 0.15 ns off at slow or fast. That is 2% of the 7.3 ns
period and below the 0.22 ns setup uncertainty. The spread inside a group is shown but not judged. It also
reports the worst clock-pin slew at typical and fails above 130 ps, which keeps 20 ps of sign-off's 150 ps for
routed wires. The typical views are taken from the slow views' names unless ``REPORT_TYP_LIBS`` is set. New bad
inputs: ``tests/cases/flow/cts_gated_late.tcl`` and ``cts_clock_slew.tcl``. With the three older clock-tree cases,
all five failed the report with their expected text on try 3's database, run by the steps of
``test-measure-layout`` (the routed cases were not run).

Tries
=====

Try 1 put a buffer at the centre of a slow net's loads, which did not help because the slew came from one far
register, and it read slews without updating the timing first. Try 2 also bypassed the first buffer under a
copy where the net above was full. That made ``u_comb.u_acc_energy_gate`` later (0.28 ns), and moving groups that
were only 0.10 to 0.13 ns late disturbed met paths (repair left a chain of 25 ``rebuffer`` cells and -0.35 ns on
``u_eq.g_rotator.u_rotator.stage_vector[33]``). Try 3 moves only groups over 0.15 ns. Try 4 is the files as they stand, with the bank step found by pattern.
It gave the same tree and the same report as try 3, and its tree stage took 8 min 19 s at ``NUM_CORES=4``
(``openroad`` 8 min 8 s, of which ``flow/cts.tcl`` 335 s and the gate copies 24 s).

Results
=======

==================================================== ====================== =====================
placement parasitics                                 r2 tree                try 4
==================================================== ====================== =====================
gated groups over 0.15 ns (group and corner pairs)   13                     0
largest gated group offset, slow (ns)                0.340 (read_gate)      0.132
``u_w_gate`` group offset, slow / fast (ns)          0.327 / 0.175          0.055 / 0.047
``u_read_gate`` group offset, slow / fast (ns)       0.340 / 0.184          0.063 / 0.047
``u_sum_gate`` group offset, slow / fast (ns)        0.267 / 0.159          0.068 / 0.053
worst clock-pin slew, typical / slow (ps)            215 / 237              100 / 125
clock pins over 130 ps at typical                    7                      0
``clk`` mean insertion delay, slow / fast (ns)       3.115 / 1.644          3.345 / 1.740
port registers' worst offset from the mean, slow     +0.300                 -0.101
setup WNS / TNS at slow (ns)                         -0.011 / -0.062        -0.182 / -3.270
setup WNS of group ``clk`` at slow (ns)              0.00                   0.00
hold WNS / TNS at fast (ns)                          0.024 / 0.000          0.011 / 0.000
worst path from an input, setup slow / hold fast     0.533 / 0.230          0.264 / 0.123
worst path to an output, setup slow / hold fast      0.992 / 0.141          1.043 / 0.119
clock buffers (``clkbuf``), hold cells, instances    2,229 / 804 / 65,219   2,891 / 758 / 66,481
==================================================== ====================== =====================

The report ends ``clock tree report: complete``. The worse setup figure is one group of flow-only paths::

  Startpoint: scan_mode (input port clocked by clk)
  Endpoint: u_reg_bridge.reg_rdata[13]$_DFFE_PN0P_
  Path Group: path delay
     3.51 ^ u_eq.u_trellis.g_lane[3].u_lane.bm0[6]$_DFF_PN0_/CLK   (reference pin)
     7.28   data arrival time
     7.30   max_delay
    -0.18   slack (VIOLATED)

``scan_mode`` into ``clk_reg`` reset pins is bounded by the crossing's ``set_max_delay 7.30
-ignore_clock_latency``, which still counts the reference pin's latency, so these paths lose all of the 0.23 ns
that the copies added to the insertion delay. They were -0.01 ns on r2's tree. Sign-off holds ``scan_mode`` at 0
in both modes, and the constraints already give ``scan_en`` into ``clk_reg`` one register-clock period for the
same reason, so the same bound for ``scan_mode`` would remove them.

Not checked
===========

Global and detailed routing, extraction and sign-off were not run on this tree, so the slew margin of 20 ps
against routed wires is not confirmed (r2's worst gated clock pin read 177 ps at typical on placement parasitics,
and sign-off read 234.6 ps on the routed layout). The copied gates were not run through equivalence, the scan shift simulation or the
gate-level tests. The flow's reports covered only the slow and fast corners for timing, and typical for slew.
