# Receiver slice, hand-off views for chip integration (included by the Makefile)

views_goal := $(.DEFAULT_GOAL)

# The flow's results are spelled out, because the Makefile may include this file before it defines RESULTS
VIEWS ?= $(FLOW_WORK)/views
VIEW_DESIGN = ulrx_slice
VIEW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ulrx_slice/base
VIEW_DB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_GDS ?= $(VIEW_RESULTS)/6_final.gds
VIEW_FLOW_SDC ?= $(VIEW_RESULTS)/6_final.sdc
VIEW_FUNC_SDC ?= constraints/ulrx_slice.sdc
VIEW_SHIFT_SDC ?= constraints/ulrx_slice_shift.sdc
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
VIEWS_STA = sta -no_init -no_splash -exit
VIEW_LOGS = $(VIEWS)/logs

# Development on a database that is not routed: VIEWS_ESTIMATE=1 times the Liberty views on placement estimates
# instead of the SPEF (VIEW_DB=build/flow/results/ihp-sg13g2/ulrx_slice/base/4_cts.odb, VIEW_FLOW_SDC=...4_cts.sdc)
VIEWS_ESTIMATE ?= 0

# Corners, named by the kit's cell Liberty. The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIB_SETTING.slow_1p08V_125C = SLOW_LIB_FILES
VIEW_LIB_SETTING.typ_1p20V_25C = TYP_LIB_FILES
VIEW_LIB_SETTING.fast_1p32V_m40C = FAST_LIB_FILES
view_libs = $(call ORFS_SETTING,$(or $(VIEW_LIB_SETTING.$(1)),$(error no Liberty for corner $(1))))

# Extraction rules and RC corners
# The platform has one set (rcx_patterns.rules, a link to IHP_rcx_patterns.rules) with one process model, and it
# names no corner. Each corner's SPEF is extracted with it and then takes sign-off's RC for that corner, the
# factors on the extracted capacitance that the timing ECO stage uses (mk/eco_stage.mk). VIEW_RCX.<corner> can
# name other rules for one corner.
view_rcx = $(or $(VIEW_RCX.$(1)),$(call ORFS_SETTING,RCX_RULES))
VIEW_RC_SCALE.slow_1p08V_125C = $(ECO_STAGE_SLOW_RC)
VIEW_RC_SCALE.typ_1p20V_25C = 1.0
VIEW_RC_SCALE.fast_1p32V_m40C = $(ECO_STAGE_FAST_RC)
view_rc_scale = $(or $(VIEW_RC_SCALE.$(1)),$(error no RC factor for corner $(1)))

# Abstract layers: supplies on the grid's top layer, and the chip grid's layer left free
VIEW_SUPPLY_LAYER = TopMetal1
VIEW_FREE_LAYER = TopMetal2

# Inputs that the functional model leaves without arcs: the scan controls, held off by case analysis, and the
# register write data above bit 15, which no register takes
VIEW_UNTIMED = scan_en scan_mode $(foreach bit,$(shell seq 16 31),reg_wdata[$(bit)])

VIEW_LEF = $(VIEWS)/$(VIEW_DESIGN).lef
VIEW_NETLIST = $(VIEWS)/$(VIEW_DESIGN).v
VIEW_POWER_NETLIST = $(VIEWS)/$(VIEW_DESIGN).pg.v
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_DESIGN)_$(corner).lib)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_DESIGN)_$(corner).spef)
VIEW_SDC = $(VIEWS)/$(VIEW_DESIGN).sdc $(VIEWS)/$(VIEW_DESIGN)_shift.sdc $(VIEWS)/$(VIEW_DESIGN)_final.sdc

# View checks
VIEW_CHECK_LEF = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) VIEW_FREE_LAYER=$(VIEW_FREE_LAYER) \
  $(VIEWS_STA) flow/views/check_lef.tcl
VIEW_CHECK_LIBERTY = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_LEF=$(VIEW_LEF) VIEW_UNTIMED="$(VIEW_UNTIMED)" \
  $(VIEWS_STA) flow/views/check_liberty.tcl
VIEW_CHECK_NETLIST = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_LEF=$(VIEW_LEF) VIEW_LIBS="$(call view_libs,typ_1p20V_25C)" \
  VIEW_CELL_LEF="$(call ORFS_SETTING,SC_LEF)" $(VIEWS_STA) flow/views/check_netlist.tcl
VIEW_CHECK_SDC = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_LIBS="$(call view_libs,typ_1p20V_25C)" \
  $(VIEWS_STA) flow/views/check_sdc.tcl
VIEW_CHECK_SPEF = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_NETLIST=$(VIEW_NETLIST) $(VIEWS_STA) flow/views/check_spef.tcl
VIEW_CHECK_GDS = VIEW_DESIGN=$(VIEW_DESIGN) VIEW_LEF=$(VIEW_LEF) $(PYTHON_EXE) flow/views/check_gds.py

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc test-views

views: views-gds views-lef views-lib views-netlist views-spef views-sdc

# Every view is written beside its final name, checked, and only then moved there, so that a failed check leaves
# no view behind for make to take as done.

# GDS
views-gds: $(VIEWS)/$(VIEW_DESIGN).gds

$(VIEWS)/$(VIEW_DESIGN).gds: $(VIEW_GDS) $(VIEW_LEF) flow/views/check_gds.py
	mkdir -p $(VIEW_LOGS)
	cp $< $@.new
	VIEW_GDS=$@.new $(VIEW_CHECK_GDS) 2>&1 | tee $(VIEW_LOGS)/gds.log
	mv $@.new $@

# LEF
views-lef: $(VIEW_LEF)

$(VIEW_LEF): $(VIEW_DB) flow/views/lef.tcl flow/views/check_lef.tcl flow/views/lef_macro.tcl
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$< VIEW_LEF=$@.new $(VIEWS_OPENROAD) flow/views/lef.tcl 2>&1 | tee $(VIEW_LOGS)/lef.log
	VIEW_LEF=$@.new $(VIEW_CHECK_LEF) 2>&1 | tee -a $(VIEW_LOGS)/lef.log
	mv $@.new $@

# Liberty, one OpenROAD session for each corner, then the corners against each other
views-lib: $(VIEW_LIBERTY) flow/views/check_liberty.tcl
	mkdir -p $(VIEW_LOGS)
	VIEW_LIBERTY="$(VIEW_LIBERTY)" $(VIEW_CHECK_LIBERTY) 2>&1 | tee $(VIEW_LOGS)/liberty.log

$(VIEWS)/$(VIEW_DESIGN)_%.lib: $(VIEW_DB) $(if $(filter 1,$(VIEWS_ESTIMATE)),,$(VIEWS)/$(VIEW_DESIGN)_%.spef) \
  $(VIEW_FUNC_SDC) flow/views/liberty.tcl flow/views/check_liberty.tcl $(VIEW_LEF)
	mkdir -p $(VIEW_LOGS)
	VIEW_LIBS="$(call view_libs,$*)" VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS)/$(VIEW_DESIGN)_$*.spef VIEW_ESTIMATE=$(VIEWS_ESTIMATE) \
	  VIEW_SDC=$(VIEW_FUNC_SDC) VIEW_CORNER=$* VIEW_LIBERTY=$@.new \
	  $(VIEWS_OPENROAD) flow/views/liberty.tcl 2>&1 | tee $(VIEW_LOGS)/liberty_$*.log
	VIEW_LIBERTY=$@.new $(VIEW_CHECK_LIBERTY) 2>&1 | tee -a $(VIEW_LOGS)/liberty_$*.log
	mv $@.new $@

# Netlists, plain and power-aware
views-netlist: $(VIEW_NETLIST) $(VIEW_POWER_NETLIST)

$(VIEW_NETLIST) $(VIEW_POWER_NETLIST) &: $(VIEW_DB) $(VIEW_LEF) flow/views/netlist.tcl flow/views/check_netlist.tcl
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$< VIEW_NETLIST=$(VIEW_NETLIST).new VIEW_POWER_NETLIST=$(VIEW_POWER_NETLIST).new \
	  $(VIEWS_OPENROAD) flow/views/netlist.tcl 2>&1 | tee $(VIEW_LOGS)/netlist.log
	VIEW_NETLIST=$(VIEW_NETLIST).new VIEW_SUPPLIES=0 $(VIEW_CHECK_NETLIST) 2>&1 | tee -a $(VIEW_LOGS)/netlist.log
	VIEW_NETLIST=$(VIEW_POWER_NETLIST).new VIEW_SUPPLIES=1 $(VIEW_CHECK_NETLIST) 2>&1 | tee -a $(VIEW_LOGS)/netlist.log
	mv $(VIEW_NETLIST).new $(VIEW_NETLIST)
	mv $(VIEW_POWER_NETLIST).new $(VIEW_POWER_NETLIST)

# SPEF, one extraction for each corner at its own RC
views-spef: $(VIEW_SPEF)

$(VIEWS)/$(VIEW_DESIGN)_%.spef: $(VIEW_DB) $(VIEW_NETLIST) flow/views/spef.tcl flow/views/check_spef.tcl mk/views.mk
	mkdir -p $(VIEW_LOGS)
	VIEW_DB=$< VIEW_RCX_RULES="$(call view_rcx,$*)" VIEW_RC_SCALE=$(call view_rc_scale,$*) VIEW_CORNER=$* VIEW_SPEF=$@.new \
	  $(VIEWS_OPENROAD) flow/views/spef.tcl 2>&1 | tee $(VIEW_LOGS)/spef_$*.log
	VIEW_SPEF=$@.new VIEW_LIBS="$(call view_libs,$*)" $(VIEW_CHECK_SPEF) 2>&1 | tee -a $(VIEW_LOGS)/spef_$*.log
	mv $@.new $@

# Constraints: both modes as sign-off reads them, and the flow's own from the final stage
views-sdc: $(VIEW_SDC)

$(VIEWS)/$(VIEW_DESIGN).sdc: $(VIEW_FUNC_SDC)
$(VIEWS)/$(VIEW_DESIGN)_shift.sdc: $(VIEW_SHIFT_SDC)
$(VIEWS)/$(VIEW_DESIGN)_final.sdc: $(VIEW_FLOW_SDC)
$(VIEW_SDC): $(VIEW_NETLIST) flow/views/check_sdc.tcl
	mkdir -p $(VIEW_LOGS)
	cp $(filter %.sdc,$^) $@.new
	VIEW_SDC=$@.new $(VIEW_CHECK_SDC) 2>&1 | tee $(VIEW_LOGS)/$(notdir $@).log
	mv $@.new $@

# Each view check fails on its bad input from tests/cases/views
# A case makes its bad view from a good one (VIEW_IN) or from nothing, and names the message that the check must
# give. GDS and SPEF cases need no good view of their own kind, so they run before routing too.
VIEW_CASES = tests/cases/views
VIEW_TESTS = $(VIEWS)/tests

define view_case
	VIEW_IN=$(2) VIEW_OUT=$(3) $(if $(filter %.py,$(1)),$(PYTHON_EXE),$(VIEWS_STA)) $(VIEW_CASES)/$(1)
	if $(4) > $(VIEW_TESTS)/$(1).log 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi
	grep -qF -- "$$(sed -n 's/^# expect: //p' $(VIEW_CASES)/$(1))" $(VIEW_TESTS)/$(1).log || \
	  { echo "FAIL $(1): the check failed otherwise"; tail -2 $(VIEW_TESTS)/$(1).log; exit 1; }
	echo "ok $(1): $$(sed -n 's/^# expect: //p' $(VIEW_CASES)/$(1))"
endef

VIEW_SLOW_LIBERTY = $(VIEWS)/$(VIEW_DESIGN)_slow_1p08V_125C.lib
VIEW_TYPICAL_LIBERTY = $(VIEWS)/$(VIEW_DESIGN)_typ_1p20V_25C.lib
VIEW_TYPICAL_LIBS = VIEW_LIBS="$(call view_libs,typ_1p20V_25C)"

test-views: $(VIEW_LEF) $(VIEW_SLOW_LIBERTY) $(VIEW_TYPICAL_LIBERTY) $(VIEW_NETLIST) $(VIEWS)/$(VIEW_DESIGN).sdc
	mkdir -p $(VIEW_TESTS)
	$(call view_case,lef_top_metal2.tcl,$(VIEW_LEF),$(VIEW_TESTS)/bad.lef,VIEW_LEF=$(VIEW_TESTS)/bad.lef $(VIEW_CHECK_LEF))
	$(call view_case,liberty_missing_pin.tcl,$(VIEW_TYPICAL_LIBERTY),$(VIEW_TESTS)/missing_pin.lib,VIEW_LIBERTY=$(VIEW_TESTS)/missing_pin.lib $(VIEW_CHECK_LIBERTY))
	$(call view_case,liberty_fast_as_slow.tcl,$(VIEW_SLOW_LIBERTY),$(VIEW_TESTS)/fast.lib,VIEW_LIBERTY="$(VIEW_SLOW_LIBERTY) $(VIEW_TESTS)/fast.lib" $(VIEW_CHECK_LIBERTY))
	$(call view_case,netlist_fill.tcl,$(VIEW_NETLIST),$(VIEW_TESTS)/bad.v,VIEW_NETLIST=$(VIEW_TESTS)/bad.v VIEW_SUPPLIES=0 $(VIEW_CHECK_NETLIST))
	$(call view_case,spef_no_nets.tcl,,$(VIEW_TESTS)/no_nets.spef,VIEW_SPEF=$(VIEW_TESTS)/no_nets.spef $(VIEW_TYPICAL_LIBS) $(VIEW_CHECK_SPEF))
	$(call view_case,spef_one_net.tcl,,$(VIEW_TESTS)/one_net.spef,VIEW_SPEF=$(VIEW_TESTS)/one_net.spef $(VIEW_TYPICAL_LIBS) $(VIEW_CHECK_SPEF))
	$(call view_case,sdc_unmatched.tcl,$(VIEWS)/$(VIEW_DESIGN).sdc,$(VIEW_TESTS)/bad.sdc,VIEW_SDC=$(VIEW_TESTS)/bad.sdc $(VIEW_CHECK_SDC))
	$(call view_case,gds_outside.py,,$(VIEW_TESTS)/bad.gds,VIEW_GDS=$(VIEW_TESTS)/bad.gds $(VIEW_CHECK_GDS))

# The Makefile's own first target stays the default
.DEFAULT_GOAL := $(views_goal)
