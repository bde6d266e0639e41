=====================================================
Runs a7 and a8: routing obstructions over the memories
=====================================================

Runs a2 to a5 never finished detailed routing. Their markers sat over ``u_chan0`` and ``u_chan1``, where
the router ran signal wires on Metal4 between, and onto, the memories' supply pin columns (review row 27,
``a2_a5_clean_runs.rst``). Runs a7 and a8 take Metal4, and then Metal5, away from the router over those
outlines.

Run a7
======

``make signoff`` on a clean clone of commit c990dff, which adds ``flow/macro_routing.tcl``: one Metal4
obstruction over each of the 15 memories, made just before global routing. Synthesis to the clock tree
took 30 minutes at 4 threads. Global route came out as in a2, wire for wire, since the global router gives
Metal4 over a macro no capacity in any case (0 overflow, -1.236 ns and TNS -343.8 ns after repair on the
slow corner's scaled estimate, 265 hold buffers).

The detailed route still did not converge. Its markers per iteration::

  25365 4033 3459 634 474 460 438 418 417 402 339 276 222 184 161 146 135 544

The report after five iterations had 208 Metal4 shorts, 102 of them with the new obstruction, and 109 Metal5
shorts, all over the two estimator memories::

  Short srcs: obstruction: net:u_store.read_data\[140\]  (710.78, 961.24) - (710.98, 971.56) on Metal4
  Short srcs: net:net28318 net:VDD                       (807.26, 968.38) - (807.46, 971.56) on Metal4

The wires come in from outside the outline and drop about 10 um into it to reach a free Metal5 track between
the memory grid's straps. The two memories lie across the centre band with logic on all four sides, so the
global router sends many horizontal nets over them on Metal5, and with Metal4 blocked such a track can be
entered only at the macro's ends or from TopMetal1. The run was stopped in its 18th iteration. Its base
flow is the same as a8's up to the clock tree, which a8 took from it.

Run a8
======

Commit 70ee1a7 adds a Metal5 obstruction over ``u_chan0`` and ``u_chan1`` only, so that the global router
takes the horizontal nets round the island. The banks have logic on one long side only and were clean in
a2, so they keep Metal5. a8 is a clone of 70ee1a7 that took a7's database through the clock tree (the
inputs of those stages are the same in both commits), then ran ``make route``.

============================== =============== ===============
global route                   a7              a8
============================== =============== ===============
overflow                       0               0
wire length                    5,815,569 um    5,964,796 um
setup after repair (scaled)    -1.236 ns       -1.208 ns
TNS after repair               -343.8 ns       -331.3 ns
hold buffers                   265             67
============================== =============== ===============

The detailed route converged. Markers per iteration::

  24212 3282 2702 144 84 46 44 44 16 15 15 9 9 9 9 9 23 12 12 11 11 0

After five iterations only 28 Metal4 shorts were left, four nets made by repair running across the whole
height of ``u_chan0`` on a VSS column. The router moved them to TopMetal1 by the 21st iteration. Antenna
repair then found 31 violations and 3 in the next round, and each reroute ended at 0 markers. The check
after the last round is clean. Global route took 18 minutes and detailed routing with the antenna rounds
1 hour 39 minutes at 7 threads (7.9 GB).

Unchecked
=========

a7's markers were read from its five-iteration report only. Whether Metal5 over the banks would also have
been worth blocking was not tried.
