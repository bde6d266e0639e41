===================================
Run x1: ECO layouts on a8's final base
===================================

``make signoff`` in run a8's tree went on to ``make signoff-revisions`` after the base's sign-off (s3).
Each revision is patched and synthesized in a copy, counted against the base netlist, and laid out by
``eco/NAME/layout.tcl`` on the base's final database (run a8, taken from ``route``).

ECO A
=====

The layout script found every input of the new cones in the base and wrote::

  eco: base database with 66306 cells besides fill
  eco: 121 gates and 11 flops added, 12 registers rewired, 35 dead gates removed
  eco: 11 flops stitched after u_comb.acc_valid$_DFF_PN0_, ahead of u_ctrl.dec_cmd_blk_id\[1\]$_DFFE_PP_
  eco: 132 cells added, 0 base cells moved, 35 removed (limits 300 added, 663 moved)
  eco: 240 nets to route

The new flops joined clock leaves of the register tree with at most 8 sinks. The route of the 240 nets
went from 3,671 markers to 0 in eight iterations. The antenna check then found 20 violations, and
``repair_antennas`` stopped at DPL-0036, since the fill placed before the route left its diodes no site.
The scripts now take the fill out for the repair and put it back before the second route (commit 27d2823),
and ECO A's layout was started again from the same base.

The second attempt (commit 27d2823, same base) routed the same 240 nets to 0 markers in eight
iterations, repaired the 20 antenna violations with 32 diodes, and was in its second detailed route when
this record was written.

ECO B
=====

ECO B's layout ran beside it on the same base. Its count is over the gate limit (284 gates and 16 flops,
``eco_b_count.rst``), and since commit de7bbea the layout is still built so that the rest of its sign-off
can be judged::

  eco: 300 cells created (16 flops), 0 kept cells reused, 41 registers rewired, 190 dead gates removed
  eco: 12 flops stitched after u_reg_file.idle_limit\[0\]$_DFFE_PN0P_, ahead of u_reg_file.blocks_sent\[6\]$_DFFE_PN0P_
  eco: 4 flops stitched after u_eq.u_eq_reader.u_angle/angle\[0\]$_DFF_PN0_, ahead of u_eq.u_eq_reader.u_angle/angle\[1\]$_DFF_PN0_
  eco: 300 cells added, 0 base cells moved, 190 removed (limits 300 added, 663 moved)
  eco: 449 nets to route

Its route went 3994, 2620, 2648, 113, 37, 19 markers in the first six iterations and was still running.

State
=====

Neither revision had a final database, GDS, views or a sign-off run when this record was written. The
base they are built on is not the one that a converged ECO stage would give (run e2).
