# Receiver slice: implementation flow through the clock tree, and its checks

FLOW_HOME ?= $(error FLOW_HOME is not set)
FLOW_WORK ?= build/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")
ORFS_SETTING = $$($(ORFS) -s print-$(1) | sed 's/^[A-Z_0-9]*: //')
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ulrx_slice/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ulrx_slice/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ulrx_slice/base
OPENROAD = openroad -no_init -no_splash -threads 8 -exit
CONSTRAINTS = constraints/ulrx_slice.sdc constraints/ulrx_slice_shift.sdc
PLACED = $(RESULTS)/3_3_place_gp.odb
CLOCKED = $(RESULTS)/4_cts.odb

.PHONY: model model-check bench test ci picture synth outline floorplan place cts grt route eco final signoff early check-floorplan report-place ci-flow \
  test-flow-checks clean-flow

# Reference model: regenerate the test cases, and its own consistency check
model:
	python3 model/gen_cases.py --out tests/cases

model-check:
	python3 model/gen_cases.py --check

# Testbench on the RTL, with the mutants (about six minutes)
bench:
	signoff run signoff/ulrx_slice.toml --only lock,design,bench --out build/signoff-bench

test: model-check
	signoff run signoff/ulrx_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-test
	$(MAKE) --no-print-directory prove-mutants
	$(MAKE) --no-print-directory test-prove-mutants
	$(MAKE) --no-print-directory test-busy-window
	$(MAKE) --no-print-directory test-em
	$(MAKE) --no-print-directory eco_b-prove-mutants
	$(MAKE) --no-print-directory test-eco_b-prove-mutants

# Proofs that a mutant which the bench leaves changes none of its module's outputs (scripts/prove_mutant.py).
# The equalizer reader's head load without its valid terms: the head's registers then load while the head
# stays empty, and nothing reads them while it is empty. The emitted sample's fields are compared while emit
# is high, every other output in every cycle, with scan_en held low as the functional mode holds it.
PROVE_READER = python3 scripts/prove_mutant.py --top eq_reader --source rtl/eq_reader.sv --rtl rtl/clock_gate.sv \
  rtl/eq_angle.sv --qualify emit:emit_sum,emit_sum_negated,emit_difference,emit_difference_negated,emit_symbol
HEAD_LOAD = assign head_load = head_free && (tail_valid || rsp_valid);
.PHONY: prove-mutants test-prove-mutants
prove-mutants:
	$(PROVE_READER) --hold "scan_en=1'b0" --find '$(HEAD_LOAD)' \
	  --replace "assign head_load = head_free && (tail_valid || 1'b1);" --out build/prove/head_load

# The proof's bad inputs, each with the verdict that it must give: a mutant that loses a queued word,
# the same survivor with scan_en free (the open clock gates then clock the angle register while the
# head holds what the mutant loaded), and a text that the source does not hold
test-prove-mutants:
	failed=0; \
	check() { expect=$$1; shift; if output=$$("$$@" 2>&1); then echo "FAIL $$expect case: the proof passed"; failed=1; \
	  elif grep -q "^prove_mutant: $$expect" <<< "$$output"; then echo "ok: $$output"; \
	  else echo "FAIL $$expect case: $$output"; failed=1; fi; }; \
	check CHANGED $(PROVE_READER) --hold "scan_en=1'b0" --find '$(HEAD_LOAD)' \
	  --replace "assign head_load = head_free && rsp_valid;" --out build/prove/bad_tail_lost; \
	check CHANGED $(PROVE_READER) --find '$(HEAD_LOAD)' \
	  --replace "assign head_load = head_free && (tail_valid || 1'b1);" --out build/prove/bad_scan_free; \
	check ERROR $(PROVE_READER) --hold "scan_en=1'b0" --find 'assign head_load = head_free;' \
	  --replace "assign head_load = 1'b1;" --out build/prove/bad_text; \
	exit $$failed

# The testbench's search for the busiest phase, on a case that has none: the small case, played as the
# workload, must fail there. The bench is built here with the kit's memory models and the clock gate model
# of the mutant proofs, and runs in a folder whose workload files are the small case's.
BUSY_DIR = build/busy_window
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
.PHONY: test-busy-window
test-busy-window:
	rm -rf $(BUSY_DIR)
	mkdir -p $(BUSY_DIR)/root/tests/cases
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import prove_mutant; print(prove_mutant.CLOCK_GATE_MODEL)' \
	  > $(BUSY_DIR)/clock_gate_cell.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 --Mdir $(BUSY_DIR)/obj --top-module ulrx_tb \
	  -o bench $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BUSY_DIR)/clock_gate_cell.sv \
	  $$(python3 -c 'import json; design = json.load(open("design.json")); \
	    print(" ".join(["$(SRAM_MODELS)/" + name + ".v" for name in design["macros"]] + design["files"]))') \
	  tb/ulrx_tb.sv > $(BUSY_DIR)/build.log 2>&1
	cp tests/cases/small.stim.hex $(BUSY_DIR)/root/tests/cases/workload.stim.hex
	cp tests/cases/small.expect.hex $(BUSY_DIR)/root/tests/cases/workload.expect.hex
	cd $(BUSY_DIR)/root && ../obj/bench +test=workload +period_ns=7.3 > ../small.log 2>&1 || true
	grep -q '^BENCH FAIL: the workload has no phase in which a block loads' $(BUSY_DIR)/small.log
	echo "test-busy-window: ok, $$(grep '^BENCH FAIL' $(BUSY_DIR)/small.log)"
# The same survivor in ECO B's copy, on the whole equalizer (eco/eco_b/ramp_proof.sv). There the reader's head
# load also feeds the ramp load, which may then come before the burst's first word reaches the head, so the
# first sample can leave earlier. The harness holds every event of the angle register to the plan's order and
# values. The mutant is applied only to the equalizer's reader, the one with FIRST_SAMPLE 3.
ECO_B_COPY = build/eco_b/src
ECO_B_EQUALIZER = $(addprefix $(ECO_B_COPY)/rtl/,ulrx_pkg.sv clock_gate.sv eq_angle.sv eq_channel.sv eq_lane.sv \
  eq_pass_counter.sv eq_reader.sv eq_rotator.sv eq_sample_queue.sv eq_soft.sv eq_trellis.sv eq_top.sv)
PROVE_RAMP = python3 scripts/prove_mutant.py --rtl $(ECO_B_EQUALIZER) eco/eco_b/ramp_proof.sv --timeout 120
.PHONY: eco_b-prove-mutants test-eco_b-prove-mutants
eco_b-prove-mutants: eco_b-src
	$(PROVE_RAMP) --top eq_reader --source $(ECO_B_COPY)/rtl/eq_reader.sv --harness eq_ramp_proof:angle_error \
	  --find '$(HEAD_LOAD)' --replace "assign head_load = head_free && (tail_valid || rsp_valid || FIRST_SAMPLE == 2'd3);" \
	  --out build/prove/eco_b_head_load

# Each case in tests/cases/prove_eco_b names the copy's file, the harness output, the text and its mutant, and
# the verdict that the proof must give
test-eco_b-prove-mutants: eco_b-src
	failed=0; \
	for case in tests/cases/prove_eco_b/*.txt; do \
	  name=$$(basename $$case .txt); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$expect" ]; then echo "FAIL $$name: no '# file:' or '# expect:' line"; failed=1; continue; fi; \
	  if output=$$($(PROVE_RAMP) --top $$(basename $$file .sv) --source $(ECO_B_COPY)/$$file \
	      --harness eq_ramp_proof:$$(sed -n 's/^# property: //p' $$case) --find "$$(sed -n 's/^# find: //p' $$case)" \
	      --replace "$$(sed -n 's/^# replace: //p' $$case)" --out build/prove/eco_b_$$name 2>&1); then \
	    echo "FAIL $$name: the proof passed"; failed=1; \
	  elif grep -q "^prove_mutant: $$expect" <<< "$$output"; then echo "ok $$name: $$output"; \
	  else echo "FAIL $$name: $$output"; failed=1; fi; \
	done; \
	exit $$failed

# Continuous integration: the tests, then the flow through global placement with its checks
ci: test eco-benches ci-flow

# Each ECO revision's testbench on its patched copy, and the gate count's bad inputs
.PHONY: eco-benches
eco-benches:
	$(MAKE) --no-print-directory eco_a-bench
	$(MAKE) --no-print-directory eco_b-bench
	$(MAKE) --no-print-directory test-eco-count

# Layout picture of the placed design
picture: place
	PICTURE_DB=$(PLACED) PICTURE_FILE=build/flow/placed.png PICTURE_RESOLUTION=4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# Content stamps
# A stage depends on the stamp of its own inputs, a list of their SHA-256 sums that is rewritten only when a sum
# changes, so a stage is redone when its inputs' content changes and not when only their dates do.
STAMPS = $(FLOW_WORK)/stamps
# Synthesis reads only the file list from design.json, and the list is in the stamp through its files' lines,
# so the bench's runs and the other entries there redo no stage.
STAMP_synth = flow/config.mk constraints/ulrx_slice.sdc $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
STAMP_floorplan = flow/outline.mk flow/floorplan.tcl flow/macro_pins.tcl flow/read_registers.tcl flow/ties.tcl flow/tapcell.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/check_layout.tcl
STAMP_place = flow/pins.tcl flow/island_room.tcl flow/place.tcl
STAMP_cts = flow/clock_gates.tcl flow/cts.tcl
STAMP_grt = flow/route.mk flow/global_route.tcl flow/global_route_post.tcl flow/macro_front.tcl flow/layer_rc.tcl flow/antenna_diodes.tcl flow/macro_routing.tcl
.PHONY: FORCE
$(STAMPS)/%.sha: FORCE
	mkdir -p $(@D)
	sha256sum $(STAMP_$*) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

synth: $(RESULTS)/1_synth.odb

# Core outline
# Fixed at RTL freeze in flow/outline.mk. This target derives it again from the current netlist, to compare.
outline: $(RESULTS)/1_synth.odb
	SYNTH_DB=$(RESULTS)/1_synth.odb OUTLINE_FILE=$(FLOW_WORK)/outline.mk $(OPENROAD) flow/outline.tcl
	diff <(grep -v '^#' flow/outline.mk) <(grep -v '^#' $(FLOW_WORK)/outline.mk) && echo "outline: the netlist gives the fixed outline" || echo "outline: the netlist now gives another outline; flow/outline.mk stays as fixed at freeze"

# Floorplan, macros, scan flops and power grid, then each mode's constraints on it
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(FLOW_WORK)/constraints.%.ok: $(RESULTS)/%.odb $(CONSTRAINTS) flow/check_constraints.tcl
	for sdc in $(CONSTRAINTS); do \
	  CHECK_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" CHECK_DB=$< CHECK_SDC=$$sdc \
	    $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_$*_$$(basename $$sdc .sdc).log; \
	  grep -q '^constraints check: .* clean' $(LOGS)/check_constraints_$*_$$(basename $$sdc .sdc).log; \
	done
	touch $@

floorplan: $(FLOW_WORK)/constraints.2_floorplan.ok

# Global placement with the chains stitched, then the constraints again on the stitched design
$(PLACED): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_WORK)/constraints.2_floorplan.ok $(FLOW_WORK)/constraints.3_3_place_gp.ok

# Resizing and detailed placement, the clock tree with timing repair in flow/cts.tcl, then its report
$(CLOCKED): $(PLACED) $(STAMPS)/cts.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

cts: $(CLOCKED) flow/report_cts.tcl
	REPORT_SLOW_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" REPORT_FAST_LIBS="$(call ORFS_SETTING,FAST_LIB_FILES)" \
	  REPORT_DB=$(CLOCKED) $(OPENROAD) flow/report_cts.tcl 2>&1 | tee $(LOGS)/report_cts.log
	grep -q '^clock tree report: complete' $(LOGS)/report_cts.log

# Global routing: antenna diodes at the memories, global route, antenna repair
GLOBAL = $(RESULTS)/5_1_grt.odb
ROUTED = $(RESULTS)/5_route.odb
FINAL = $(RESULTS)/6_final.odb
GDS = $(RESULTS)/6_final.gds

$(GLOBAL): $(CLOCKED) $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

grt: $(GLOBAL)

# Detailed routing with antenna repair, then filler cells
$(ROUTED): $(GLOBAL)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Tool settings for the scripts that run outside ORFS (the ECO revisions' layout scripts)
ECO_ENV = PLATFORM_DIR="$(call ORFS_SETTING,PLATFORM_DIR)" FASTROUTE_TCL="$(call ORFS_SETTING,FASTROUTE_TCL)" \
  RCX_RULES="$(call ORFS_SETTING,RCX_RULES)" DONT_USE_CELLS="$(call ORFS_SETTING,DONT_USE_CELLS)" \
  FILL_CELLS="$(call ORFS_SETTING,FILL_CELLS)" MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) ECO_SDC=constraints/ulrx_slice.sdc \
  ECO_SLOW_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call ORFS_SETTING,FAST_LIB_FILES)"

# Timing ECO on the routed database at sign-off's RC: mk/eco_stage.mk
eco: eco-stage

route: $(ROUTED)

# Final database, reports and the GDS
# From the timing ECO stage's database (mk/eco_stage.mk): repair at sign-off's RC on the extracted layout,
# then a route of the changed nets. Its route stalled over u_chan0 and u_chan1 until TopMetal1 was closed
# over them (runs e1 to e3); on run a12's layout it routed 69 nets to 0 markers and took setup from -0.300 to
# +0.058 ns and hold from -0.067 to +0.033 ns on its extraction, and sign-off passed setup and hold at every
# corner. FINAL_FROM=route takes the routed database as it is.
FINAL_FROM ?= eco
ifeq ($(FINAL_FROM),eco)
$(FINAL): $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed
else
$(FINAL): $(ROUTED)
	$(ORFS) do-finish
endif

$(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.def: $(FINAL) ;

$(GDS): $(FINAL)
	$(ORFS) do-gds

final: $(GDS)

# Sign-off
# The flow from this checkout to GDS, the command in both modes at its three corners, then the project's own
# checks with their bad inputs, and the hand-off views. Then each ECO revision on the base's final database
# (mk/eco.mk). Every step runs, and the target fails at the end if any
# of them failed; the command's pending rows are in signoff/pending. The revisions start as soon as the base's
# final database exists and run beside the base's sign-off and own checks.
SIGNOFF_OUT = build/signoff/ulrx_slice
OWN_CHECKS = scan-shift reset-x measure-layout eco-ready views em test-scan-shift test-reset-x test-measure-layout \
  test-eco-ready test-views test-flow-checks test-eco-stage test-em
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: final
	mkdir -p build/signoff
	failed=""; \
	$(MAKE) --no-print-directory signoff-revisions > build/signoff/revisions.log 2>&1 & revisions=$$!; \
	signoff run signoff/ulrx_slice.toml -D work=$(FLOW_WORK) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff/ulrx_slice.log \
	  || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1 && echo "PASS $$check" || { echo "FAIL $$check"; failed="$$failed $$check"; }; \
	done; \
	wait $$revisions || failed="$$failed revisions"; \
	cat build/signoff/revisions.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the command and every own check ran; see build/signoff/ulrx_slice.log for its verdict"

# Early sign-off on the placed database
early: place
	signoff run signoff/ulrx_slice.toml --early $(PLACED) --out build/signoff-early

# Floorplan and scan targets
check-floorplan: place
	CHECK_DB=$(PLACED) CHECK_FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) MACRO_HALO=$(call ORFS_SETTING,MACRO_HALO) \
	  SCAN_CHAINS=$(call ORFS_SETTING,SCAN_CHAINS) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	grep -q '^check_floorplan: all targets met' $(LOGS)/check_floorplan.log

# Placed timing, critical paths and a global-route estimate (outside CI)
report-place: place
	REPORT_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" REPORT_DB=$(PLACED) REPORT_CONGESTION=$(FLOW_WORK)/congestion.rpt \
	  MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) \
	  $(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(FLOW_WORK)/report_place.log

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) check-feed-points
	$(MAKE) test-feed-points
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early

# Each flow check fails once on a bad input: a database edit or a patched configuration from tests/cases/flow
test-flow-checks: place
	mkdir -p $(FLOW_WORK)/tests
	failed=0; elsewhere=0; \
	for case in tests/cases/flow/*.tcl tests/cases/flow/*.mk tests/cases/flow/*.sdc; do \
	  name=$$(basename $$case); \
	  check=$$(sed -n 's/^# check: //p' $$case); \
	  case $$check in measure|cts) elsewhere=$$((elsewhere + 1)); continue ;; esac; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  db=$(PLACED); start=$(RESULTS)/2_floorplan.odb; config=$(CURDIR)/flow/config.mk; sdc=$$(sed -n 's/^# sdc: //p' $$case); \
	  if [ $${case##*.} = sdc ]; then \
	    sdc=$$case; \
	  elif [ $${case##*.} = tcl ]; then \
	    edited=$(FLOW_WORK)/tests/$${name%.tcl}.odb; \
	    if grep -q '^# database: floorplan' $$case; then \
	      printf 'read_db %s\nsource %s\nwrite_db %s\n' $$start $$case $$edited > $(FLOW_WORK)/tests/edit.tcl; start=$$edited; \
	    else \
	      printf 'read_db %s\nsource %s\nwrite_db %s\n' $$db $$case $$edited > $(FLOW_WORK)/tests/edit.tcl; db=$$edited; \
	    fi; \
	    if ! $(OPENROAD) $(FLOW_WORK)/tests/edit.tcl > $(FLOW_WORK)/tests/$$name.edit.log 2>&1; then \
	      echo "FAIL $$name: the edit stops"; failed=$$((failed + 1)); continue; \
	    fi; \
	  else \
	    config=$(CURDIR)/$$case; \
	  fi; \
	  setting() { $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$$config WORK_HOME=$(CURDIR)/$(FLOW_WORK) print-$$1 | sed 's/^[A-Z_0-9]*: //'; }; \
	  case $$check in \
	    floorplan) run() { CHECK_DB=$$db CHECK_FLOORPLAN_DB=$$start MIN_ROUTING_LAYER=$$(setting MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$$(setting MAX_ROUTING_LAYER) \
	      MACRO_HALO=$$(setting MACRO_HALO) SCAN_CHAINS=$$(setting SCAN_CHAINS) $(OPENROAD) scripts/check_floorplan.tcl; } ;; \
	    constraints) run() { CHECK_LIBS="$$(setting SLOW_LIB_FILES)" CHECK_DB=$$db CHECK_SDC=$$sdc \
	      $(OPENROAD) flow/check_constraints.tcl; } ;; \
	    layout) run() { printf 'read_db %s\nsource flow/check_layout.tcl\n' $$db > $(FLOW_WORK)/tests/layout.tcl; \
	      $(OPENROAD) $(FLOW_WORK)/tests/layout.tcl; } ;; \
	    *) echo "$$name: no '# check:' line"; failed=$$((failed + 1)); continue ;; \
	  esac; \
	  if run > $(FLOW_WORK)/tests/$$name.log 2>&1; then \
	    echo "FAIL $$name: the $$check check passed"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $(FLOW_WORK)/tests/$$name.log; then \
	    echo "FAIL $$name: the $$check check failed without '$$expect'"; failed=$$((failed + 1)); \
	  else \
	    echo "ok $$name: $$expect"; \
	  fi; \
	done; \
	total=$$(($$(ls tests/cases/flow/*.tcl tests/cases/flow/*.mk tests/cases/flow/*.sdc | wc -l) - elsewhere)); \
	echo "$$((total - failed)) passed, $$failed failed, $$elsewhere left to test-measure-layout"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(FLOW_WORK)

# The project's own checks and the hand-off views
include $(wildcard mk/*.mk)
