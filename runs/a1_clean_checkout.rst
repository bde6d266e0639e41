=============================================================
a1: make signoff on a clean checkout, stopped at global route
=============================================================

Run a1 was ``make signoff`` on a clean clone of commit 68fa72d, with the thread count pinned at 4 up to
global route and 7 for detailed routing. Synthesis, floorplan, placement and the tree took 16 minutes.
Global route stopped in its last incremental pass after timing repair, as run r11 had::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow is 1 track in three grid cells at x 1,382 to 1,404 um, y 828 to 835 um, the east mouth of the
gap between ``u_chan1`` and ``u_chan0``, where the est_queue gate copies' clock nets leave the island. The
route before repair had no overflow.

Repair at global route
======================

Repair on the global-route estimate (the slow corner's wires at 1.63 times the platform's capacitance)
started from 2,993 failing endpoints and could not move the worst one::

  repair_timing -setup_margin 0 -hold_margin 0.03 -sequence unbuffer,sizeup,swap,clone,split -repair_tns 100
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.728 |     -787.4 | ...
    final |      14 |    1599 |        0 |      0 |   614 |    +0.3% |   -2.981 |     -407.1 | ...

It resized 1,599 cells, and the legalization that followed moved one cell 89.9 um. That crowding is the
likely cause of the overflow, since the same grid cells had room before repair.

The worst path
==============

The path into ``u_chest.entry_taps[94]`` was read on the tree's database (``4_cts.odb``) with the same wire
scaling (scratch script, not committed). It is the path that ended run s2 at -0.655 ns:

================================================= =========== ========================================
segment                                           time (ns)   where
================================================= =========== ========================================
clock to ``u_chest.u_rotate.y[6]``, clock to Q    0.78        fanout 7, slew 0.65 ns
gain removal and 10-bit limit, 27 gates            3.81        x 796 to 908 um, y 661 to 696 um
``sg13g2_a22oi_1`` onto a 150 um wire              0.77        slew 0.98 ns, round ``u_chan1``
two gates and a buffer to ``entry_taps[94]``      1.79        y 816 to 828 um, between the memories
capture clock 0.36 ns earlier than launch         0.36        entry gate copy against the busy gate copy
================================================= =========== ========================================

The rotator's output is combinational from its x and y registers, so one cycle holds both the deep gain
removal and the wire from under ``u_chan1`` to the entry registers in the island's gap. No repair can
shorten both.

Other findings on this database
===============================

- Clock-pin slew. With the platform's clock wire RC the tree stage reads at most 131 ps at slow. Scaled
  as for the slow corner's extraction (1.15 in resistance, 1.63 in capacitance), 11 pins exceed 140 ps at
  slow and the worst reaches 192 ps at typical. All are clock pins of gate copies that the tree stage had
  moved up the tree, on long wires. Run s2 found 162.45 ps at typical on its routed wires.
- Scan inputs. After resizing, every ``scan_in`` port drives its chain's first register directly. The
  flow buffers ports before the chains are stitched, and in s2 only ``scan_in[6]`` was left without a
  buffer that repair had added later.
- ``flow/report_cts.tcl`` finds 10 gated groups up to 0.199 ns from the ungated mean (limit 0.15 ns), among
  them ``u_eq.u_trellis.g_staging[0]`` and ``[1]``. The target that runs it, ``make cts``, is not part of
  ``make signoff``, so this did not stop the run.

Fixes for the next run
======================

- The rotator registers each tap after the gain removal (the design review, row 28). Bench 15 of 15 with
  the burst pass at 598 cycles, coverage and mutants pass (``make test``).
- The tree stage judges clock-pin slew with the scaled clock wires and buffers the pins over 140 ps at
  slow. On a copy of a1's placed database it buffered 11 pins and ended at 136 ps.
- A buffer at every scan input, placed at the port when the chains are stitched.
- Slew and capacitance are repaired with a 20% margin (``CAP_MARGIN``, ``SLEW_MARGIN``), from s2's
  17% capacitance excess on extracted wires.

Runs a2 (these fixes) and a3 (the same with hold repaired to 0.1 ns) start from clean checkouts side by
side.
