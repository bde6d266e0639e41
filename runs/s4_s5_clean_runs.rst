============================================
Runs s4 and s5: make signoff on clean clones
============================================

Both are ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``main`` with an empty ``HOME`` and
``build/`` linked to a folder under ``/var/cache``.

Run s4 (commit e6e4263)
=======================

Commit e6e4263 has the hold fixes of review row 29 (fast corner's wire estimate at sign-off's 12% down, hold
margin 0.15 ns) and ``flow/global_route_post.tcl``, without the island's free rows (run a9's record).

============================== ================================================================
stage                          s4
============================== ================================================================
synthesis                      56 s
placement, tree                19 minutes to the tree (4 threads)
clock tree                     475 hold buffers; setup -0.05 ns and hold +0.14 ns on placement
                               estimates
global route                   29 minutes; 0 overflow; 6,045,156 um; after repair setup
                               -1.375 ns (TNS -347.0 ns) on the scaled estimate, hold +0.104 ns
memory pin cells               68 brought in front of their macro, 40 left behind u_chan0 (24)
                               and u_chan1 (16); setup on the estimate -3.02 ns after the move
detailed route (7 threads)     24677 3505 2973 238 160 140 138 134 129 127 124 markers, each
                               iteration from the 8th about 13 minutes; stopped
============================== ================================================================

After 10 iterations the router's report held 55 TopMetal1 shorts, 38 Metal4 shorts (46 of the markers
against the obstruction over the memories), 16 TopMetal1 spacing markers and a few more, all in the 100 um
bins over ``u_chan0`` and ``u_chan1`` (x 700 to 1,300 um, y 700 to 1,000 um). The nets are those of the
cells left behind the two memories, which have to cross a macro whose Metal4 and Metal5 are obstructed.
This is the way a7 failed. The run was stopped at about 06:00 in its 11th iteration; nothing after the
detailed route ran.

Two faults of the flow came out of it:

- The island had no free row in front of the memories' pins (0.89 of its area after global route in a8),
  so the move behind ``flow/global_route_post.tcl`` had nowhere to put 40 cells. Commit bef1e6f keeps
  the island's free rows during global placement again (review row 30).
- The move took registers and the memories' clock delay buffers too, and the legalizer took them far off
  in the full island: setup on the estimate went from -1.375 to -3.02 ns. Commit b00c380 moves only
  buffers, inverters, delay cells and antenna diodes that are not on a clock net.

Run s5 (commit b00c380)
=======================

Started at 06:02 on a clean clone of b00c380 (island rows kept free, the narrower move).

============================== ================================================================
stage                          s5
============================== ================================================================
clock tree                     608 hold buffers; setup -0.07 ns and hold +0.15 ns on placement
                               estimates
global route                   0 overflow; 6,048,604 um (the same as a9b); after repair setup
                               -1.706 ns (TNS -393.5 ns) on the scaled estimate, hold +0.065 ns
memory pin cells               20 brought in front of their macro, none left behind; setup
                               -1.72 ns and hold -0.01 ns on the estimate after the move
detailed route (7 threads)     23587 3503 2775 143 81 markers, then the fifth iteration (the
                               first on guide tiles) reached 90% with 38 markers after 6 minutes
                               and was still on its last worker an hour later
============================== ================================================================

The fifth iteration is the long single-worker stretch of review row 31. The run had not finished when
the session's work ended, so s5 has no sign-off, own checks or revisions.
