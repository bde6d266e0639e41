======================================================
s15: s14's routed base through the clock-pin ECO stage
======================================================

Run s15 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 4bf9253, the commit after the clock
fix (review row 34), from 11:20 on 2026-12-26. Its ``build/flow`` is a copy of s14's (``cp -a``) with the
timing ECO stage's folder and the results from ``5_4_eco`` on taken out. Every flow input up to routing is
the same in both commits (the content stamps were not rewritten), so make took s14's routed database as
it is (MD5 ``113d7c7120745ea2d0b6afa7242a295c``, the same file) and ran the extraction, the ECO stage,
``final`` and the GDS, then the command and the revisions.

ECO stage
=========

From ``build/flow/eco_stage/repair.log``::

  clock slew: u_eq.u_channel.head_i[25]$_DFF_PN0_/CLK 0.250 ns at slow on clknet_1_0_0_u_eq.u_channel.sum_clk_leaf16, driven by clkbuf_1_0_0_u_eq.u_channel.sum_clk_leaf16/X
  clock slew: u_eq.u_channel.tail_i[1]$_DFF_PN0_/CLK 0.250 ns at slow on clknet_1_0_0_u_eq.u_channel.sum_clk_leaf16, driven by clkbuf_1_0_0_u_eq.u_channel.sum_clk_leaf16/X
  clock slew: u_store.read_issued[2]$_DFF_PN0_/CLK 0.223 ns at slow on clknet_6_61_0_clk_regs, driven by clkbuf_6_61_0_clk_regs/X
  clock slew: u_store.read_issued[5]$_DFF_PN0_/CLK 0.220 ns at slow on clknet_6_61_0_clk_regs, driven by clkbuf_6_61_0_clk_regs/X
  clock slew: clknet_1_0_0_u_eq.u_channel.sum_clk_leaf16, 2 pins to eco_clock_1 at (863.5, 837.0)
  clock slew: clknet_6_61_0_clk_regs, 2 pins to eco_clock_2 at (2262.2, 1493.1)
  eco: 2 buffers at register clock pins over 0.175 ns at slow
  eco: 118 cells new, resized or moved, 181 cells reconnected in place, 14 hold delay cells, 206 nets to route again

The first route attempt stopped at ``DRT-1231`` (no access point on ``u_chan0.u_mem/A_BM[1]``); the
second, which the stage starts with that pin's net, routed to 0 markers. The stage's checks::

  eco check: 0 router violations
  eco check: 0 unrouted nets
  eco check: slow setup wns -0.696 to 0.063, tns -245.668 to 0.000
  eco check: fast hold wns -0.144 to 0.047, tns -0.277 to 0.000
  eco check: 0 drivers without parasitics
  eco check: clean

``final`` and the GDS ended at 12:18. MD5::

  9cdae6d565dd6f687a38aaca92bce3c1  5_4_eco.odb, 6_final.odb
  3b24ee6bf010303983261d5633bbed5e  6_final.def
  16e9aebddc6220f27c076aed3468e72a  6_final.v
  820f3399ca86f64e8b50864468baa0bb  6_final.gds

The same OpenSTA run of ours as in s14 (final database, the flow's extraction, typical) now gives 133.8 ps
as the worst register clock pin (``u_eq.u_channel.head_i[13]``), against 196.7 ps on s14's database.
This is our reading, not sign-off's; the command's clocks check is the judge (below).

Sign-off of the base
====================

The command started at 12:19. Its worst paths are in ``s15_timing_base.txt``: setup at slow +0.0319 ns
(``smp_tag[6]`` to ``u_ingress.entry_tag[6]``), +0.929 at typical, +1.384 at fast; hold +0.0471 ns at fast
in ``func``; ``shift`` setup +2.781 ns. By 12:26 lock, design, size, structure, antenna, crossings, equiv,
coverage, electrical, parasitics, slack and corners had passed.

The clocks check passed::

  PASS  clocks       16 of 16 items passed, 518 s

By 12:52 exceptions, constrained, clocks, sdc, bench, placement, grid, lvs and power had passed as well;
IR, DRC (with the extra rules), gatesim, mutants, rtl and the rest were still running.

Revisions
=========

Both started at 12:18 on this base's final database. By 13:02 their layouts had ended: ECO A "107 gates
and 11 flops added", "133 cells added, 0 base cells moved, 36 removed"; ECO B "194 cells added, 6 base
cells moved, 5 removed" (limits 300 added and 682 moved). Their timing ECO stages, sign-off and own
checks had not ended.

