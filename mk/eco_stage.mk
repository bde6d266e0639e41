# Post-route timing ECO between route and final, and its checks with their bad inputs in tests/cases/eco_stage

ECO_STAGE_WORK = $(FLOW_WORK)/eco_stage
ECO_STAGE_DB = $(RESULTS)/5_4_eco.odb
ECO_STAGE_THREADS ?= 4
ECO_STAGE_OPENROAD = openroad -no_init -no_splash -threads $(ECO_STAGE_THREADS) -exit

# RC corners
# Sign-off times the slow corner with the extracted capacitance 12% up and the fast corner 12% down, with
# resistance as extracted. Nets that the repair changes are estimated from placement: resistance and
# capacitance factors against the platform's wire RC, pessimistic for setup at slow and for hold at fast.
ECO_STAGE_SLOW_RC = 1.12
ECO_STAGE_FAST_RC = 0.88
ECO_STAGE_SLOW_WIRE = 1.5 2.24
ECO_STAGE_FAST_WIRE = 1.0 0.88

# Repair margins and the hold delay cell
ECO_STAGE_SETUP_MARGIN = 0.05
ECO_STAGE_HOLD_MARGIN = 0.05
ECO_STAGE_HOLD_CELL = sg13g2_dlygate4sd1_1
ECO_STAGE_HOLD_SETUP_GUARD = 1.0
# Buffer for a driver that repair_design leaves over a slew or capacitance limit (flow/eco.tcl)
ECO_STAGE_LIMIT_CELL = sg13g2_buf_4
# Register clock pins over the clock-pin slew target (flow/clock_slew.tcl): the specification's 150 ps at
# typical is about 187 ps at slow on the stage's extraction (run s14: 196 and 245 ps on the same pin), and the
# limit here keeps 10 ps at typical in hand. Each group of such pins within 100 um gets one buffer.
ECO_STAGE_CLOCK_CELL = sg13g2_buf_8
ECO_STAGE_CLOCK_SLEW_LIMIT = 0.175
ECO_STAGE_CLOCK_SPAN = 100

ECO_STAGE_LIBS = EXTRACT_SLOW_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" EXTRACT_FAST_LIBS="$(call ORFS_SETTING,FAST_LIB_FILES)"

# Extraction of a database ($(1)) into SPEFs and a log named $(2)
define eco_stage_extract
EXTRACT_DB=$(1) EXTRACT_SDC=constraints/ulrx_slice.sdc RCX_RULES=$(call ORFS_SETTING,RCX_RULES) $(ECO_STAGE_LIBS) \
  EXTRACT_SLOW_SPEF=$(ECO_STAGE_WORK)/$(2)_slow.spef EXTRACT_FAST_SPEF=$(ECO_STAGE_WORK)/$(2)_fast.spef \
  EXTRACT_SLOW_RC_SCALE=$(ECO_STAGE_SLOW_RC) EXTRACT_FAST_RC_SCALE=$(ECO_STAGE_FAST_RC) \
  $(ECO_STAGE_OPENROAD) flow/extract.tcl 2>&1 | tee $(ECO_STAGE_WORK)/$(2).log; grep -q '^extracted: fast hold wns' $(ECO_STAGE_WORK)/$(2).log
endef

.PHONY: eco-stage test-eco-stage

# Routed database at sign-off's RC
$(ECO_STAGE_WORK)/routed.log: $(ROUTED) flow/extract.tcl flow/eco_slack.tcl
	mkdir -p $(ECO_STAGE_WORK)
	$(call eco_stage_extract,$(ROUTED),routed)

# Repair: slew and capacitance, setup at slow, hold at fast. The input database and its SPEFs are given by
# ECO_INPUT, ECO_SLOW_SPEF and ECO_FAST_SPEF, the output by ECO_REPAIRED.
ECO_STAGE_REPAIR = ECO_SDC=constraints/ulrx_slice.sdc \
  ECO_SLOW_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" ECO_FAST_LIBS="$(call ORFS_SETTING,FAST_LIB_FILES)" \
  ECO_SLOW_WIRE_SCALE="$(ECO_STAGE_SLOW_WIRE)" ECO_FAST_WIRE_SCALE="$(ECO_STAGE_FAST_WIRE)" \
  ECO_SETUP_MARGIN=$(ECO_STAGE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_STAGE_HOLD_MARGIN) \
  ECO_HOLD_CELL=$(ECO_STAGE_HOLD_CELL) ECO_HOLD_SETUP_GUARD=$(ECO_STAGE_HOLD_SETUP_GUARD) \
  ECO_LIMIT_CELL=$(ECO_STAGE_LIMIT_CELL) \
  ECO_CLOCK_CELL=$(ECO_STAGE_CLOCK_CELL) ECO_CLOCK_SLEW_LIMIT=$(ECO_STAGE_CLOCK_SLEW_LIMIT) ECO_CLOCK_SPAN=$(ECO_STAGE_CLOCK_SPAN) \
  ECO_MACRO_HALO=$(call ORFS_SETTING,MACRO_HALO) \
  PLATFORM_DIR=$(call ORFS_SETTING,PLATFORM_DIR) DONT_USE_CELLS="$(call ORFS_SETTING,DONT_USE_CELLS)" \
  $(ECO_STAGE_OPENROAD) flow/eco.tcl

$(ECO_STAGE_WORK)/repaired.odb: $(ECO_STAGE_WORK)/routed.log flow/eco.tcl flow/eco_slack.tcl flow/macro_front.tcl flow/limit_buffers.tcl flow/clock_slew.tcl
	ECO_INPUT=$(ROUTED) ECO_REPAIRED=$@.new \
	  ECO_SLOW_SPEF=$(ECO_STAGE_WORK)/routed_slow.spef ECO_FAST_SPEF=$(ECO_STAGE_WORK)/routed_fast.spef \
	  $(ECO_STAGE_REPAIR) 2>&1 | tee $(ECO_STAGE_WORK)/repair.log
	mv $@.new $@

# Routing of the changed nets, with the flow's own router settings
# A stop at DRT-1231 names pins and one at DRT-0206 nets ('pin not visited'). The next attempt, of three at
# most, routes those nets again as well. ECO_STAGE_REROUTE_PINS and ECO_STAGE_REROUTE_NETS give names known
# from an earlier run to the first attempt.
ECO_STAGE_REROUTE_PINS ?=
ECO_STAGE_REROUTE_NETS ?=
ECO_STAGE_ROUTE = ECO_ROUTE_END_ITERATION=$(call ORFS_SETTING,DETAILED_ROUTE_END_ITERATION) \
  ECO_ROUTE_PROCESS_NODE=$(call ORFS_SETTING,DB_PROCESS_NODE) ECO_ROUTE_REPAIR_PDN_VIA_LAYER=$(call ORFS_SETTING,REPAIR_PDN_VIA_LAYER) \
  ECO_ROUTE_VIA_IN_PIN_MIN_LAYER=$(call ORFS_SETTING,VIA_IN_PIN_MIN_LAYER) ECO_ROUTE_VIA_IN_PIN_MAX_LAYER=$(call ORFS_SETTING,VIA_IN_PIN_MAX_LAYER) \
  FASTROUTE_TCL=$(call ORFS_SETTING,FASTROUTE_TCL) FILL_CELLS="$(call ORFS_SETTING,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) \
  $(ECO_STAGE_OPENROAD) flow/eco_route.tcl

# Route of a repaired database ($(1)) into $(2), against the router report of its input ($(3)), with logs
# named route_$(4)_ATTEMPT.log and the router report route_drc.rpt
define eco_stage_route_round
pins='$(ECO_STAGE_REROUTE_PINS)'; \
nets='$(ECO_STAGE_REROUTE_NETS)'; \
for attempt in 1 2 3; do \
  log=$(ECO_STAGE_WORK)/route_$(4)_$${attempt}.log; \
  if ECO_REPAIRED=$(1) ECO_ROUTED=$(2) ECO_ROUTE_MARKERS=$(3) ECO_ROUTE_DRC=$(ECO_STAGE_WORK)/route_drc.rpt \
    ECO_REROUTE_PINS="$$pins" ECO_REROUTE_NETS="$$nets" $(ECO_STAGE_ROUTE) 2>&1 | tee $$log; then break; fi; \
  named_pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
  named_nets=$$(sed -n 's/^Error: \(.*\) [0-9]* pin not visited.*/\1/p' $$log); \
  if [ -z "$$named_pins$$named_nets" ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
  pins=$$(echo $$pins $$named_pins | tr ' ' '\n' | sort -u | tr '\n' ' '); \
  nets=$$(echo $$nets $$named_nets | tr ' ' '\n' | sort -u | tr '\n' ' '); \
  echo "eco stage: attempt $$attempt stopped; routing again with the nets of pins $$pins and nets $$nets"; \
done
endef

$(ECO_STAGE_WORK)/eco.odb: $(ECO_STAGE_WORK)/repaired.odb flow/eco_route.tcl
	rm -f $(ECO_STAGE_WORK)/route_drc.rpt* $(ECO_STAGE_WORK)/route_*.log $(ECO_STAGE_WORK)/round_*
	$(call eco_stage_route_round,$(ECO_STAGE_WORK)/repaired.odb,$@.new,$(REPORTS)/5_route_drc.rpt,1)
	mv $@.new $@

# Checks on the routed ECO, then its database and constraints beside the flow's results
ECO_STAGE_CHECK = ECO_CHECK_DB=$(ECO_STAGE_WORK)/eco.odb ECO_CHECK_DRC=$(ECO_STAGE_WORK)/route_drc.rpt \
  ECO_CHECK_BEFORE=$(ECO_STAGE_WORK)/routed.log ECO_CHECK_AFTER=$(ECO_STAGE_WORK)/eco.log \
  ECO_CHECK_SETUP_MARGIN=$(ECO_STAGE_SETUP_MARGIN) ECO_CHECK_HOLD_MARGIN=$(ECO_STAGE_HOLD_MARGIN)

# Repair rounds
# The repair times the nets that it changes on placement estimates, and their route moves the coupling of the
# nets beside them, so the extraction after the route can find an endpoint worse than the repair left it (run
# s16: ECO A's round took u_eq.u_channel.head_q[10] from +0.064 to +0.036 ns at slow). When the check fails on
# slack alone (its exit status 3), the stage repairs again on that extraction and routes the nets changed, up
# to ECO_STAGE_ROUNDS rounds in all. Each round's check compares with the routed database before the stage.
# Round N keeps its input as round_N-1.odb with its SPEFs and router report, and its logs as repair_N.log and
# route_N_ATTEMPT.log; eco.odb and eco.log are always the last round's.
ECO_STAGE_ROUNDS ?= 3

$(ECO_STAGE_DB): $(ECO_STAGE_WORK)/eco.odb flow/eco_check.tcl flow/eco.tcl
	$(call eco_stage_extract,$(ECO_STAGE_WORK)/eco.odb,eco)
	round=1; \
	while true; do \
	  status=0; $(ECO_STAGE_CHECK) $(ECO_STAGE_OPENROAD) flow/eco_check.tcl > $(ECO_STAGE_WORK)/check.log 2>&1 || status=$$?; \
	  cat $(ECO_STAGE_WORK)/check.log; cp $(ECO_STAGE_WORK)/check.log $(ECO_STAGE_WORK)/check_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(ECO_STAGE_ROUNDS) ]; then \
	    echo "eco stage: round $$round's check failed (status $$status), $(ECO_STAGE_ROUNDS) rounds at most"; exit 1; fi; \
	  input=$(ECO_STAGE_WORK)/round_$$round; round=$$((round + 1)); \
	  echo "eco stage: round $$round repairs on round $$((round - 1))'s extraction"; \
	  cp $(ECO_STAGE_WORK)/eco.odb $$input.odb; cp $(ECO_STAGE_WORK)/route_drc.rpt $$input.drc.rpt; \
	  cp $(ECO_STAGE_WORK)/eco_slow.spef $$input.slow.spef; cp $(ECO_STAGE_WORK)/eco_fast.spef $$input.fast.spef; \
	  ECO_INPUT=$$input.odb ECO_REPAIRED=$(ECO_STAGE_WORK)/repaired_$$round.odb \
	    ECO_SLOW_SPEF=$$input.slow.spef ECO_FAST_SPEF=$$input.fast.spef \
	    $(ECO_STAGE_REPAIR) 2>&1 | tee $(ECO_STAGE_WORK)/repair_$$round.log; \
	  $(call eco_stage_route_round,$(ECO_STAGE_WORK)/repaired_$$round.odb,$(ECO_STAGE_WORK)/eco.odb.new,$$input.drc.rpt,$${round}); \
	  mv $(ECO_STAGE_WORK)/eco.odb.new $(ECO_STAGE_WORK)/eco.odb; \
	  $(call eco_stage_extract,$(ECO_STAGE_WORK)/eco.odb,eco); \
	done
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_4_eco.sdc
	cp $(ECO_STAGE_WORK)/eco.odb $@

eco-stage: $(ECO_STAGE_DB)

# Each check of the stage fails once on a bad input: a database edit (.tcl), a router report (.rpt) or an
# extraction log (.log) in place of the stage's own. A log with a '# before: NAME' line is compared with
# that extraction log (NAME.before) instead of the stage's routed.log.
test-eco-stage: $(ECO_STAGE_DB)
	mkdir -p $(ECO_STAGE_WORK)/tests
	failed=0; \
	for case in tests/cases/eco_stage/*; do \
	  name=$$(basename $$case); \
	  case $$name in *.before) continue ;; esac; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expect" ]; then echo "FAIL $$name: no '# expect:' line"; failed=$$((failed + 1)); continue; fi; \
	  check="$(ECO_STAGE_CHECK)"; \
	  case $$name in \
	    *.tcl) \
	      edited=$(ECO_STAGE_WORK)/tests/$${name%.tcl}.odb; \
	      printf 'read_db %s\nsource %s\nwrite_db %s\n' $(ECO_STAGE_WORK)/eco.odb $$case $$edited > $(ECO_STAGE_WORK)/tests/edit.tcl; \
	      if ! $(ECO_STAGE_OPENROAD) $(ECO_STAGE_WORK)/tests/edit.tcl > $(ECO_STAGE_WORK)/tests/$$name.edit.log 2>&1; then \
	        echo "FAIL $$name: the edit stops"; failed=$$((failed + 1)); continue; \
	      fi; \
	      check="$$check ECO_CHECK_DB=$$edited" ;; \
	    *.rpt) check="$$check ECO_CHECK_DRC=$$case" ;; \
	    *.log) check="$$check ECO_CHECK_AFTER=$$case"; \
	      before=$$(sed -n 's/^# before: //p' $$case); \
	      if [ -n "$$before" ]; then check="$$check ECO_CHECK_BEFORE=tests/cases/eco_stage/$$before"; fi ;; \
	    *) echo "FAIL $$name: not a known kind of case"; failed=$$((failed + 1)); continue ;; \
	  esac; \
	  if env $$check $(ECO_STAGE_OPENROAD) flow/eco_check.tcl > $(ECO_STAGE_WORK)/tests/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $(ECO_STAGE_WORK)/tests/$$name.log; then \
	    echo "FAIL $$name: the check failed without '$$expect'"; failed=$$((failed + 1)); \
	  else \
	    echo "ok $$name: $$expect"; \
	  fi; \
	done; \
	echo "$$(($$(ls tests/cases/eco_stage | grep -vc '\.before$$') - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Global-route estimate against extraction on the routed database (outside make signoff): hold at fast and setup
# at slow, endpoint by endpoint, with the flow's layer settings and wire RC (flow/correlate.tcl)
CORRELATE_WORK = $(FLOW_WORK)/correlate
.PHONY: correlate
correlate: $(ECO_STAGE_WORK)/routed.log flow/correlate.tcl scripts/correlate.py
	mkdir -p $(CORRELATE_WORK)
	CORR_DB=$(ROUTED) CORR_SDC=$(RESULTS)/5_route.sdc CORR_OUT=$(CORRELATE_WORK) \
	  CORR_SLOW_LIBS="$(call ORFS_SETTING,SLOW_LIB_FILES)" CORR_FAST_LIBS="$(call ORFS_SETTING,FAST_LIB_FILES)" \
	  CORR_SLOW_SPEF=$(ECO_STAGE_WORK)/routed_slow.spef CORR_FAST_SPEF=$(ECO_STAGE_WORK)/routed_fast.spef \
	  MIN_ROUTING_LAYER=$(call ORFS_SETTING,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call ORFS_SETTING,MAX_ROUTING_LAYER) \
	  $(ECO_STAGE_OPENROAD) flow/correlate.tcl 2>&1 | tee $(CORRELATE_WORK)/correlate.log
	python3 scripts/correlate.py $(CORRELATE_WORK) | tee $(CORRELATE_WORK)/summary.txt
