==================================================
Run e3: the timing ECO stage on a8's layout, again
==================================================

Run e2's route of the changed nets ended with markers on nets across ``u_chan0`` and ``u_chan1``; its
last ones belonged to a hold delay cell inserted at a memory pin and legalized behind the macro
(``eco_hold_net_24129418`` on Metal4 through ``u_chan0``). Commit 94bfda4 places a hold delay cell at a
memory pin on the first row in front of the pin-edge keep-out, and brings memory pin cells in front again
after legalization, with every other cell locked. Run e3 is ``make eco-stage`` at 94bfda4 on a8's routed
database and e2's extraction (``make -o`` on both, so that neither was redone), at 4 threads.

Repair, by the stage's own estimate (routed nets extracted at sign-off's RC, changed nets estimated from
placement)::

  before: slow setup wns -0.079 tns -0.221
  before: fast hold wns -0.148 tns -3.685
  before: max_slew violations 1
  before: max_capacitance violations 4
  eco: hold round 1, 248 endpoints, 247 delay cells
  eco: hold round 2, 40 endpoints, 39 delay cells
  eco: hold round 3, 5 endpoints, 4 delay cells
  repaired: slow setup wns -0.115 tns -0.513
  repaired: fast hold wns 0.049 tns 0.000
  repaired: max_slew violations 0
  repaired: max_capacitance violations 2
  eco: 43 cells brought from behind a memory to its pins
  eco: 7 cells brought in front again after legalization, 6 left behind a memory
  eco: 356 cells new, resized or moved, 290 hold delay cells, 654 nets to route again

The hold endpoint ``dec_data[25]`` is a port and is left to the port budget. Six cells (two repair buffers,
one hold cell, two antenna diodes and an address buffer) found no free row in front of ``u_chan0`` and
``u_chan1`` and went back behind them: the island was full (0.89 of its free area in a8).

Route of the changed nets, markers per iteration::

  3621 2442 2388 62 20 20 12 10 10 10 10 8 8 8 8 8 12 4 4 4 2 2 2 2 4 4 2 2 2 2 2 2 8 3 3 3 3 3 3 3 6 6 3 3 3
  3 8 4 4 4 3 2 2 1 3 3

The fifth iteration took about 45 minutes on one worker, as in e2. From the 21st the route stayed between
2 and 8 markers; after 30 they were two TopMetal1 shorts, each a pair of nets running the whole height of
``u_chan1`` (y 700.6 to 769.4 um), ``eco_hold_net_16629343`` against ``net28718`` and ``delaynet_152_clk``
against ``net27221``: nets of cells left behind the macro, which can cross it only on TopMetal1. The route
was stopped after 56 iterations at 3 markers; the stage fails its check on any marker, so
``final`` keeps the routed database. The fix is room in the island
(review row 30), which the flow's own placement now keeps.
