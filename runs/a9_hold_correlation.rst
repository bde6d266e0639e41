=====================================================================
Run a9: hold on the global-route estimate, and the island's free rows
=====================================================================

Run s3 (sign-off of a8's layout) missed hold by 0.148 ns at the fast corner, 88 endpoints in ``func``, although
the flow had repaired hold at global route to +0.030 ns on its own estimate. It also had one slew pin and four
capacitance pins on ``u_chan1``, whose hold buffer and antenna diode the legalizer had put behind the macro.
This record holds the correlation that explains the hold miss, the fixes taken from it, and run a9, which tried
keeping rows of the estimator's island free during global placement and was taken out again.

Global-route estimate against extraction
========================================

``make correlate`` (``flow/correlate.tcl``, ``scripts/correlate.py``) routes a routed database globally again
with the flow's layer settings and wire RC, writes every endpoint's hold slack at fast and setup slack at slow,
then reads the SPEF that the timing ECO stage extracts at sign-off's RC and writes them again. Run on a8's
routed database with the wire RC that a8 was built with (fast corner at 1.15 times the resistance and 1.28
times the capacitance of the platform's layer values), its summary was::

  correlate: estimate hold -0.139 ns, setup -1.199 ns
  correlate: extracted hold -0.148 ns, setup -0.079 ns
  hold at fast: 668 endpoints under 0.1 ns extracted, 88 failing
    estimate minus extracted: mean +0.081 ns, least -0.174, most +0.415
    u_bank3.u_mem/A_DIN[3]                         extracted -0.148 estimate +0.115
    u_bank3.u_mem/A_DIN[2]                         extracted -0.130 estimate +0.227
    u_bank3.u_mem/A_DIN[9]                         extracted -0.120 estimate +0.248
    u_eq.u_est_reader.rd_addr[6]$_DFFE_PN0P_/SCD   extracted -0.102 estimate +0.033
    u_eq.next_phase_valid$_DFFE_PN0P_/SCD          extracted -0.096 estimate +0.042
  setup at slow: 15 endpoints under 0.1 ns extracted, 7 failing
    estimate minus extracted: mean -0.793 ns, least -1.079, most +0.241
    u_eq.u_trellis.g_lane[3].u_lane.bm0[2]$_DFF_PN0_/D   extracted -0.079 estimate -1.158

(The worst hold of -0.139 ns on the estimate comes from global routing the final database again, antenna
diodes and fill included; the flow's own estimate at the end of its global-route stage was +0.030 ns.)

Two kinds of miss are in the list, read path by path:

- **Write data into the banks.** ``u_ingress.wr_data[3]`` into ``u_bank3.u_mem/A_DIN[3]``: the estimate put
  0.103 pF on the register's output and 0.189 pF on the next buffer's, where extraction found 0.057 pF and
  0.071 pF; the data path took 0.882 ns on the estimate and 0.510 ns extracted. The fast corner is where the
  flow repairs hold, and its wire estimate had been scaled up like the slow corner's, which is right for setup
  and hides hold misses. The memory's clock also arrives 0.25 ns after the register's (its tree ends in nine
  delay buffers) and the macro's hold time is 0.369 ns at fast, so these pins had little to spare.
- **Scan paths between registers.** ``u_eq.u_est_queue.entry[10]`` into the scan input of
  ``u_eq.next_phase_valid``: the clock arrived 0.202 ns later at the capture register on the estimate and
  0.302 ns later extracted. Wire RC does not move this one: with the fast corner at the platform's values, or
  at 0.88 of them, the estimate read +0.04 ns as before. About 0.14 ns of the tree's spread is not in the
  estimate.

Fixes (commit e6e4263):

- ``flow/layer_rc.tcl``: the fast corner takes the platform's layer RC at sign-off's 12% down (0.88 of the
  capacitance, the resistance as it is). The slow corner keeps its setup scale.
- ``HOLD_SLACK_MARGIN`` 0.15 ns, above the 0.14 ns of tree spread that the estimate misses.

Run a9 and a9b: island rows kept free
=====================================

The estimator's island, between ``u_chan1`` (pins up) and ``u_chan0`` (pins down), has about 60 um of rows
between the two pin-edge keep-outs. On a8's databases it held:

=================== ======= ======== ==========
stage               cells   area     density
=================== ======= ======== ==========
global placement    1,075   28,386   0.61
clock tree          1,453   38,774   0.83
global route        1,784   41,648   0.89
=================== ======= ======== ==========

(area in um2 of the 46,881 um2 between the keep-outs). With the island nearly full the legalizer sent memory
pin cells behind the macros. Commit 7aeb458 kept five middle rows of the island (18.9 um across the macros'
width) free during global placement with a placement blockage, opened again after it, and added
``flow/global_route_post.tcl``, which brings memory pin cells from behind a macro back in front of its pin
after global routing's repairs. Runs a9 (hold margin 0.03 ns) and a9b (hold margin 0.15 ns and the fast
corner at 0.88) took a8's floorplan through global route at 4 threads:

================================ ============ ============ ============
                                 a8           a9           a9b
================================ ============ ============ ============
hold buffers at the clock tree   (not read)   761          2,112
wire length at global route      5,964,796    6,022,346    6,048,604
setup after repair (scaled)      -1.208 ns    -1.625 ns    -1.706 ns
hold after repair (estimate)     +0.030 ns    -0.044 ns    +0.065 ns
hold buffers at global route     67           4            7
================================ ============ ============ ============

The island's free rows cost 0.42 ns of setup on the estimate, on the same lane branch-metric endpoints that
were worst in s3 (``u_eq.u_trellis.g_lane[0].u_lane.bm1[6]``), so commit e6e4263 took the placement
blockage out again and kept the rest. The hold margin of a9b cost 0.08 ns more. Hold repair at global route
inserted only 4 and 7 buffers, and a9 ended at -0.044 ns: with setup failing on the scaled estimate almost
everywhere, the repair finds little room that keeps setup, so the tree stage's repair, on placement
parasitics, does most of the hold work.

After global routing's repairs a9b brought 22 memory pin cells from behind a macro and left none there
(setup on the estimate -1.72 ns after the move). Run s4, without the free rows, left 40 behind and its
detailed route stalled on their nets (``s4_s5_clean_runs.rst``), so commit bef1e6f keeps the free rows.

Run a9b's detailed route (7 threads) went 23496 3624 2785 108 64 in its first five iterations and then spent
more than two hours in its fifth, a guides-tiles iteration, on one worker (a8's fifth took 23 minutes).
Run a10 took a8's floorplan with three free rows instead of five (commit bef1e6f, with b00c380's narrower
move) to judge the cost at global route: -1.691 ns after repair (worst ``u_eq.u_soft.odd_low[0]``), -1.76 ns
after 19 cells were brought in front, none left behind. Three rows cost as much as five on this estimate,
whose worst path moves between runs by a few tenths of a nanosecond with any change to placement, so five
rows stay. a9b's detailed route had spent more than three hours in its fifth iteration when this was written; run s5
(``s4_s5_clean_runs.rst``) routes the same configuration from a clean checkout.

Why the fifth routing iteration runs long
=========================================

Run a9b's detailed route was repeated from its global route at the same 7 threads, stopped after five
iterations with a marker report after each (it repeated a9b's counts exactly: 23496 3624 2785 108 64). Of
the 64 markers left for the fifth iteration, 54 lie over ``u_chan1`` (y 700 to 770 um) or ``u_chan0`` (y 905
to 975 um) within the island's width: 31 TopMetal1 shorts, each two nets on one TopMetal1 track across the
whole height of a memory (``net27830`` against ``u_store.g_read[1].u_read/net23640`` at x 824 um), and Metal4
shorts where a net drops into the obstructed outline on a supply column to reach its via (``net2929`` at x
812.5 um, y 703 to 767 um). The nets are long: the largest guide boxes among them are 655 x 828 um
(``net29928``), 547 x 706 um and 346 x 1,037 um, mostly bank read data going to the readers and repair
buffer nets. The first guides-tiles iteration works on such a net's guides as one worker, which is the long
single-threaded stretch in a8, a9b, e2 and e3.

With Metal4 and Metal5 obstructed over the two memories, a net that the global router sends across them
has to climb to TopMetal1 outside the outline and come down outside the other edge; the stacks crowd the
edges and TopMetal1's few tracks. The next step is to keep those nets off the two memories altogether
(TopMetal1 obstructed over them as well, or a lower global-routing capacity there), judged at global route
by wire length and setup, and at detailed route by the fifth iteration's time.

Run a12 took s5's tree through global route with TopMetal1 obstructed over the two memories as well (not
committed): 0 overflow and 5,993,071 um of wire against s5's 6,048,604 um, setup -1.630 ns after repair
against -1.706 ns, hold +0.105 ns after repair. After 26 memory pin cells were brought in front of their
macro (none left behind) the estimate read -1.62 ns of setup and -0.22 ns of hold, so the move undoes some
hold repair where it shortens a delay cell's wire (s5 read -0.01 ns after its move) and the stage should
repair hold again after it.

a12's detailed route was then run from that database (``do-5_2_route``, 7 threads). The markers went 23523
3325 2720 57 2 2 0 over seven iterations in about 25 minutes; the fifth iteration (guides tiles) took
seconds, against over three hours in a9b. Three rounds of antenna repair followed (25, 2 and 1 violations
after the router, each with a short reroute), and the stage ended with 0 markers and 0 antenna violations
after 55 minutes 58 seconds. TopMetal1 over the two memories went into the flow with commit 6e4537e, together
with a second hold repair after the move (``flow/global_route_post.tcl``; on a12's database it took the hold
estimate from -0.221 to -0.009 and then -0.000 ns in two rounds).
