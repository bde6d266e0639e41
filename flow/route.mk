# Receiver slice, OpenROAD-flow-scripts settings from global routing on (included by flow/config.mk)

# Global routing
# Wire RC per corner at sign-off's extraction (flow/layer_rc.tcl) and antenna diodes at the memories' edges
# first (flow/antenna_diodes.tcl). Then the flow's repair on global-route
# parasitics: the placement estimate missed long wires, which left a nor3_1 on 0.2 pF with a 3.9 ns slew
# (run r1, -1.65 ns), so slew and capacitance are repaired here, and setup and hold with them. Antenna repair
# runs after global and after detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed routing at its own pinned thread count (flow/detail_route.tcl): 7, so that two runs fit the
# machine's 15 cores side by side
export ROUTE_THREADS = 7
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Fill: filler cells only. The kit's decap cells break rule M1.b next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
