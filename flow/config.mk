# Receiver slice in IHP SG13G2, OpenROAD-flow-scripts settings
export DESIGN_NAME = ulrx_slice
export DESIGN_NICKNAME = ulrx_slice
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Thread count pinned, since placement and repair results differ with it. Run r10 at 4 threads routed globally
# without overflow. The clean run r11 at 8 threads, one flow-only constraint later, ended global route's last
# incremental pass with an overflow of 1 in three cells of the grid (GRT-0116).
export NUM_CORES = 4

# Sources and constraints
RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export SDC_FILE = $(PROJECT_DIR)/constraints/ulrx_slice.sdc

# Memories, from the kit's SRAM library: the 256x32 views are not in the platform folder
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Setup at slow and hold at fast in every OpenROAD step; the kit's SRAMs have no -40 C view, so their fast view is at -55 C
export CORNERS = slow fast

# Synthesis
# Yosys maps at the slow corner, which sign-off times setup at.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 7300
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The core, fixed at RTL freeze from the frozen netlist (flow/outline.tcl: cells and macros at 46%, 1.6 wide to 1 high)
include $(FLOW_DIR)/outline.mk
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
export CORE_AREA = $(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(CORE_MARGIN_X), $(CORE_MARGIN_Y), $(CORE_MARGIN_X) + $(CORE_WIDTH), $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA = $(shell awk 'BEGIN { printf "0 0 %.2f %.2f", 2 * $(CORE_MARGIN_X) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_Y) + $(CORE_HEIGHT) }')
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_HALO = 40
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_layout.tcl

# Placement
export PLACE_DENSITY = 0.60
# Slew and capacitance repaired 20% below Liberty's limits in every repair_design: the extracted layout of run s2
# still read 17% over the capacitance limit (352.5 fF against 300) and 8% over the slew limit where the flow's
# estimates had met them.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/island_room.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 8

# Clock tree
# Six sinks a leaf, so that two ECO flops can still join any leaf within the kit's fanout limit of 8, which
# binds clock nets too.
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 100
# Timing repair runs in the hook instead, once the constraints are read again on the built tree, because the port
# budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Each clock gate is copied for every group of up to eight of its registers before the tree (flow/clock_gates.tcl),
# so that gated branches end in small local trees that the builder balances with the ungated leaves.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_SDC_FILE = $(SDC_FILE)
# Hold is repaired 0.15 ns above its limit. On run a8's routed database, scan paths between registers read
# about 0.14 ns less hold slack extracted than on the global-route estimate (u_eq.next_phase_valid's scan input:
# +0.042 against -0.096 ns), since the extracted tree spreads the registers' clock arrivals more than the
# estimate does (make correlate). A margin of 0.03 ns left 88 endpoints failing at sign-off (run s3).
export HOLD_SLACK_MARGIN = 0.15
# Setup repair without its rebuffering move: in runs r5 to r7 it strung 25 to 35 sg13g2_buf_1 cells in series on
# one ingress path (about 3 ns, the worst path after the tree). Long nets are still buffered by repair_design.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split


# Routing, fill and the final stages: their own file, so that their content stamp leaves the earlier stages alone
include $(FLOW_DIR)/route.mk
