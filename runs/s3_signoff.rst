==================================
Run s3: sign-off of run a8's layout
==================================

``make signoff`` in run a8's tree (commit 9a94eea's Makefile, layout from 70ee1a7's flow): ``final`` took
the routed database as it is, then ``signoff run signoff/ulrx_slice.toml -j 4`` and the own checks. The
verdict::

  SIGNOFF FAIL ulrx_slice (not signed off): 25 passed; failed: clocks, record; open: slack, electrical;
  not applicable: lock, frozen, rebuilt, levels, faults

``clocks`` failed only because its pending row (clock-pin slew, s2) had nothing left to cover: clock-pin
slew was 134.9 ps against 150. The row is gone. ``record`` failed because ``runs/signoff.csv`` still held
s2's setup figure (-0.655 ns). The tree's lock check is N/A in a copy of the repository outside the
project folder.

========================== ================== ==================
figure                     s2 (r10)           s3 (a8)
========================== ================== ==================
setup, slow, func          -0.655 ns (9)      -0.079 ns (7)
TNS                        -3.12 ns           -0.221 ns
hold, fast, func           -0.077 ns (42)     -0.148 ns (88)
hold, slow, func           --                 -0.080 ns (8)
hold, fast, shift          10 endpoints       -0.102 ns (67)
slew / capacitance pins    2 / 5              1 / 4
clock-pin slew, typical    162.45 ps          134.9 ps
port skew                  met                0.319 ns
router markers             0                  0
wire                       4,675,566 um       4,626,351 um
cells                      64,633             66,291
power, workload            66.7 mW            66.2 mW
IR drop                    passes             0.15%
DRC, LVS                   pass               pass
========================== ================== ==================

Worst setup path, slow corner (clock tree lines left out)::

  Startpoint: u_eq.u_trellis.w_i[1]$_DFF_PN0_
  Endpoint: u_eq.u_trellis.g_lane[3].u_lane.bm0[2]$_DFF_PN0_
     1   17.5504    0.1267    0.2126    2.6446 ^ u_eq.u_trellis.u_w_gate.u_cell_leaf2/GCLK (sg13g2_slgcp_1)
     7  144.1665    0.4710    0.7281    3.6946 ^ u_eq.u_trellis.w_i[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2   47.8342    0.7457    0.6908    5.3103 ^ _112646_/Y (sg13g2_o21ai_1)
     6   87.9248    0.4383    0.3930    6.7471 v _112678_/Y (sg13g2_nand2_2)
     2   68.9210    0.3550    0.3466    7.9566 v _113252_/Y (sg13g2_inv_1)
     1   65.1214    0.1824    0.3857    9.8304 v place20755/X (sg13g2_buf_2)
                                       -0.0789   slack (VIOLATED)

The weight register ``w_i[1]`` drives 144 fF from a size-2 flop with a 0.47 ns slew, and three weak
gates on the way drive 48 to 88 fF. This is repair work on extracted parasitics, which the ECO stage does.

Worst hold path, fast corner::

  Startpoint: u_ingress.wr_data[3]$_DFFE_PP_
  Endpoint: u_bank3.u_mem (A_DIN[3])
                    0.0157    0.0012    1.3008 ^ u_ingress.wr_data[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                    0.0570    0.0037    1.8105 ^ u_bank3.u_mem/A_DIN[3] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                    0.0164    0.0012    1.5539 ^ u_bank3.u_mem/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                              0.3692    1.9584   library hold time
                                       -0.1480   slack (VIOLATED)

The memory's clock arrives 0.25 ns after the ingress register's and its input needs 0.37 ns of hold. The
flow repairs hold at the fast corner on global-route estimates with a 0.03 ns margin, and the extracted
wires are faster.

The electrical misses sit on memory pins whose hold buffer or antenna diode the legalizer placed behind
``u_chan1``, out of the pin-edge keep-out (``u_chan1.u_mem/A_DIN[55]`` 0.834 ns slew against 0.595,
``A_DOUT[55]`` 83.2 fF against the macro's 64), and on ``u_store.g_read[9].u_read/data[34]`` (332.4 fF).

Own checks: scan-shift, reset-x, measure-layout and views pass, and each test-* target catches its bad
inputs. eco-ready fails on room near the angle stage: 148 cells within 50 um against 300.

Extraction by the ECO stage on the same layout (run e2) read -0.079 ns (TNS -0.221) for setup and
-0.148 ns (TNS -3.685) for hold, the same as sign-off.
