# Receiver slice, ECO B revision (carrier-offset ramp): run from the revision's copy, build/eco_b/src
# The specification's limits, and the chip grid's feed points (generated, make feed-points)
include = ["signoff/ulrx_slice.limits.toml", "signoff/ulrx_slice.feeds.toml"]
design = "design.json"

# A flat block of 65,000 instances: every tool gets four times its usual time
patience = 4

# The revision's own flow work inside the copy, and the base's flow work seen from the copy
[vars]
work = "build/eco_b/flow"
base = "../../flow"

# The revision's synthesized netlist, and its layout: the layout ECO on the base's final database
[files]
synth = "$work/results/ihp-sg13g2/ulrx_slice/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/ulrx_slice/eco_b/6_final.odb"
gds = "$work/results/ihp-sg13g2/ulrx_slice/eco_b/6_final.gds"

# Ports, pin shapes, pin order and outline stay as the base was routed
[frozen]
start = "$base/results/ihp-sg13g2/ulrx_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The specification's ECO limits: at most 300 cells added and 1% of the base's instances moved (681 of the
# 68,132 standard cells of run s16's base, fill left out)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 681

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Ports that the specification's limits leave to the project's constraints: the scan ports in func, every
# port in shift, and the driver and load of the clocks, resets and test ports
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 2.92]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/ulrx_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_slice_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "rst_reg_n is asserted at any time and released through the reset synchronizer u_reset.u_reg_reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is a level into u_reset.u_request_reg; only that request, synchronized into clk, resets the core"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift scan_mode takes both resets straight from their ports to the registers, and the tester changes them only between shifts"

# Handshake between the register port and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.reset_request", "u_reset.u_core_reset.stage2", "u_reg_bridge.xfer_req", "u_reg_file.xfer_ack"]
reason = "level signals of the reset order and of the four-phase register handshake, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.xfer_write", "u_reg_bridge.xfer_addr", "u_reg_bridge.xfer_wdata"]
reason = "the access is held from before xfer_req rises until xfer_ack is seen, and the core takes it only after its synchronizer of xfer_req"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.xfer_rdata"]
reason = "the read data is loaded before xfer_ack rises and held while it is high, and the register port takes it only after its synchronizer of xfer_ack"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes write data above bit 15: BLOCK_CFG and IDLE_LIMIT end at bit 15, and the two reserved fields at bits 9 and 11"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched after global placement, where the RTL ties scan_out low"

# Power over the busiest phase of the workload, which the bench marks (design plan, section Busiest phase)
[power]
mode = "func"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
# The drop is the largest share of its own supply at the fast corner (runs/i1_ir_reconciled.rst)
corner = "fast_1p32V_m40C"
