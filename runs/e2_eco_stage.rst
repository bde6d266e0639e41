===================================
Run e2: timing ECO stage on a8's layout
===================================

``make eco-stage`` on a copy of run a8's tree after ``route`` (commits 9a94eea to 9192fe6), at 4 threads.
The stage extracts the routed database at sign-off's RC, repairs slew, capacitance, setup at slow and hold
at fast, legalizes, and routes the changed nets again (``mk/eco_stage.mk``).

Extraction of the routed layout agreed with sign-off (run s3) to the picosecond::

  extracted: slow setup wns -0.079 tns -0.221
  extracted: fast hold wns -0.148 tns -3.685
  extracted: max_slew violations 1
  extracted: max_capacitance violations 4

First attempt
=============

Repair inserted 25 buffers and resized 19 cells for slew, capacitance and setup, then 293 delay cells at
the failing hold endpoints in four rounds (248, 42, 6 and 1 endpoints). The last one is the output port
``dec_data[25]``, which the stage leaves to the chip. By the stage's own estimate, in which the changed
nets are placement estimates scaled for the slow corner, it ended at::

  repaired: slow setup wns -0.115 tns -0.513
  repaired: fast hold wns 0.049 tns 0.000
  repaired: max_capacitance violations 2

580 nets were routed again. The router went from 3,078 markers to 2 in eleven iterations and then stayed
at 2 for forty more: ``net28760`` ran across the whole height of ``u_chan0`` on Metal4, through the
obstruction, over a VSS pin column. That net joins ``u_chan0.u_mem/A_DIN[40]`` at the macro's south edge
to the repair buffer ``load_slew28761`` at y = 979.6 um, just north of the macro's back edge. The repair
buffers a load at its pin, and the nearest free row outside the 40 um pin-edge keep-out is the one behind
the macro, so the legalizer most likely moved it there (the move itself was not traced). The full route in a8 had found TopMetal1 for the same net
only in its 21st iteration. The attempt was stopped.

Second attempt
==============

``flow/eco.tcl`` now brings every cell on a memory pin's net that sits within 30 um behind the macro back
in front of the pin, past the keep-out, before legalization. On a8's layout these were 43 cells: 22 long-
wire buffers, 10 placement buffers, 5 slew buffers, 4 antenna diodes, 2 hold buffers, 2 logic cells and
one clock buffer, on ``u_bank3``, ``u_bank4``, ``u_bank6``, ``u_bank7``, ``u_chan0`` and ``u_chan1``. The
hold buffer and antenna diode behind ``u_chan1`` are those of s3's electrical misses. 359 cells were new,
resized or moved and 657 nets were routed again. Markers per iteration::

  3573 2429 2404 53

The fifth iteration then ran on one worker for about an hour at 40% with 53 markers, the same kind of
stall as runs a2 to a7 had. Its markers were not read, so where the worker was stuck is not known. The
route went on::

  3573 2429 2404 53 17 16 16 10 10 10 10 6 6 6 6 6 17 13 13 5 5 4 4 4 21 5 5

and had not ended when this record was written. The 43 cells were moved into the pin-edge rows of crowded
places, the island between ``u_chan0`` and ``u_chan1`` among them, which may be the cause.

Open
====

The stage has no extracted result on a routed ECO, and ``final`` still takes the routed database
(``FINAL_FROM = route``). The cells behind the
memories come from the flow's global-route repair and legalization, which should keep them on the pin
side in the first place. That change needs a new global route and has not been made.
