================================================================
a2 to a5: clean-checkout runs with the rotator's output register
================================================================

Run a2 is ``make signoff`` on a clean clone of commit e3575c5, which carries the fixes of run a1's record:
the rotator's output register (the design review, row 28), clock-pin slew judged on scaled clock wires, a
buffer at every scan input and slew and capacitance repaired with a 20% margin. Run a3 is the same on
commit cdcde58 with hold repaired to 0.1 ns. Both started at 15:50 side by side, four threads up to global
route and seven for detailed routing.

Placement, tree and global route
================================

================================ ================== ================== ==================
figure                           r10 (8a2ddfb)      a2 (e3575c5)       a3 (cdcde58)
================================ ================== ================== ==================
after the tree, setup / hold     -0.019 / +0.029    +0.01 / +0.02      0.00 / +0.08
hold buffers at the tree         --                 780                1,256
worst clock-pin slew, scaled     --                 0.143 ns at slow   0.143 ns at slow
global route before repair       --                 -2.221 ns          -2.591 ns
global route after repair        -2.050 ns          -1.236 ns          -1.596 ns
global route TNS after repair    -234.2 ns          -343.8 ns          -344.2 ns
overflow                         0                  0                  0
instances after global route     66,668             64,853             65,350
================================ ================== ================== ==================

The entry-tap path is gone from the worst paths. After repair at global route the worst endpoint of a2 is
``u_eq.u_trellis.g_lane[3].u_lane.bm1[2]``, and of a3 ``u_eq.u_channel.head_q[35]``. These figures are on
the global-route estimate, which scales the slow corner's wire capacitance by 1.63 and reads about 1.4 ns
worse than extraction did for r10 (-2.050 at global route, -0.655 ns in s2).

The tree stage buffered 11 clock pins of a2 for slew on the scaled wires, and two rounds left the worst at
143 ps at slow, 3 ps over its own limit of 140 ps.

Detailed route
==============

Both runs reached detailed routing at 16:45, and neither converged at the usual pace. The violations after
each iteration of a2::

  24565, 3990, 3515, 709, 546, 521, 467, 439, 422, 351, 328, 321, 305, 303, 302, 296, 282, 709, 616, 547, 178

From the tenth iteration on, one worker ran alone for up to 20 minutes an iteration. The markers of the
tenth iteration (328) were 242 shorts and 75 spacing markers, 185 on Metal4 and 92 on Metal5, and 197 of
them name ``VDD`` or ``VSS``. They lie over ``u_chan0`` (x 600 to 1,200 um, y 907 to 972 um) and
``u_chan1`` (y 703 to 767 um), where signal wires run upright on Metal4 between the memories' supply pins,
for example::

  Short srcs: net:bank_din\[118\] net:VDD bbox = (694.9400, 965.4350) - (695.1400, 971.5600) on Layer Metal4

This is the hot spot of review row 27. Run a3 was stopped by hand in its 13th iteration (521 markers) to
leave the machine to a2.

Attempts at the hot spot
========================

- Run a4 (commit 372c20d) took a2's database up to the tree, whose stage inputs are byte for byte the
  same, and set a global-route region adjustment of 1.0 on Metal4 over every macro. Global route came out
  identical to a2's, wire for wire, because it gives Metal4 over the memories no capacity to begin with,
  so the Metal4 wires there come from the detailed router alone. It was stopped in global route.
- Run a5 (commit 0a1baf8) took the same database and put a Metal4 routing blockage in every gap between a
  macro's supply pins, 0.5 um clear of them (1,927 blockages, ``flow/macro_routing.tcl``). Global route was
  again identical, as expected. After five iterations the detailed route had 515 markers, 367 on Metal4,
  again shorts to ``VDD`` and ``VSS`` over the two memories. Read against the memory's LEF, the shorts sit
  on the supply pin columns: with the gaps blocked, the columns were the only Metal4 left over the macro,
  and the router still dropped wires onto them to reach the free Metal5 tracks between the straps. It
  was stopped after 13 iterations (331 markers).
- Run a6 (commit 4cca290) blocks Metal4 over each macro's whole outline, pin columns included, so that the
  Metal5 tracks over a memory can be reached only from Metal5 itself or from TopMetal1. It started from
  a2's tree at 19:45 and had not reached detailed routing when this record was written.

Run a2's route had 89 markers after its 24th iteration and 204 after its 25th, and was still running when
this record was written, so neither a2 nor any later run has a sign-off figure.
