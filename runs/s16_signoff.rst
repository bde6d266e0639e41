==================================================================
s16: the mended RTL laid out, and all three revisions signed off
==================================================================

Run s16 lays out the base from the RTL that mends the idle close while a sample waits for the store and
STATUS bit 4 at the sent count (4a11665), and signs it off with both ECO revisions rebuilt on it. It ran
in a clone with ``build/`` under ``/var/cache``.

How the run was put together
============================

``make final`` started at 21:28 on 2026-12-26 at a working commit (b074ac0) that held the mended RTL
before the bench's two new runs had landed. Its RTL is byte for byte that of 4a11665 and of every later
commit. When it ended, the clone was moved to 2ec7744. Between the two, synthesis's inputs did not
change: ``design.json`` gained only the two bench runs, and the file list is the same. 2709edb takes
``design.json`` itself out of the synthesis stamp, since synthesis reads only its file list, which the
stamp holds through one line per file. The clone's synthesis stamp was rewritten by hand to the new
rule's content, which is the old stamp less its ``design.json`` line (checked with ``diff``), and it kept
its date. No other stamp changed. ``make signoff SIGNOFF_ARGS=--record`` then started at 00:41 and
redid no stage of the base.

Flow
====

=================== ========= ===============================================================================
stage               ended     figures (logs of the stage)
=================== ========= ===============================================================================
synthesis           21:30
floorplan           21:31
placement           21:39
clock tree          21:46
global route        22:57     0 overflow, 5,977,404 um; worst setup after its repair -1.343 ns (estimate)
detailed route      23:46     markers by iteration 23755 3373 2677 41 0; then antenna repair and routing
                              rounds (3, 1, 0 and 0 antenna net violations), each ending at 0 markers;
                              4,755,420 um, 475,606 vias
timing ECO stage    00:34     extracted slow setup -0.846 to +0.064 ns, fast hold -0.065 to +0.055 ns;
                              4 clock buffers for 9 register clock pins over 0.175 ns at slow (worst 0.464
                              ns, ``u_eq.u_channel.head_q``), 8 hold delay cells, 196 nets routed again;
                              "eco check: 0 router violations", 0 unrouted nets, 0 drivers without parasitics
final, GDS          00:39     68,132 standard cells without fill
=================== ========= ===============================================================================

The worst endpoints on the routed database before the stage were a bank reader's clock gate enable
(``u_store.g_read[8].u_read/u_gate``, -0.846 ns) and ``u_ingress.idle_count[14]`` (-0.812 ns). The
stage's repair closed both.

MD5 of the results::

  b0c6db998f464096dd4392361401b1cb  5_route.odb
  28a44478f05c67414d1ca70c78bf4b97  6_final.odb
  5bec078ceef4edb8c75a660f26829cf7  6_final.def
  aec3662b457f64c1713117404f87e1e4  6_final.v
  89fa029b352d758bfc6bf2c3ad15d1a8  6_final.gds

The layout picture is ``s16_routed.png`` (3 um a pixel, ``flow/picture.tcl``), also in
``doc/images/routed_small.png``.

Hand-off SPEF at sign-off's RC
==============================

``make views-spef`` at 2ec7744's view rules on s16's ``5_route.odb`` (run v1, outside the clone, before
the ECO stage had ended) wrote the three SPEFs with "capacitance times 1.12", "1.0" and "0.88". Their
total net capacitance is 870.757 pF at slow, 777.461 pF at typical and 684.166 pF at fast, ratios 1.1200
and 0.8800. Each passed its own check.
