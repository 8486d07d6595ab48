# Project checks beyond sign-off

ifeq ($(origin CHECKS_GATE_SIM),undefined)
include tools/checks.mk
endif

PYTHON ?= python3
# tpf keeps the folder of the earlier releases, and every other level has
# one of its own inside it
CHECKS_DIR ?= $(BUILD)/checks$(if $(filter-out tpf,$(LEVEL)),/$(LEVEL))
CHECKS_STAGES ?= $(BUILD)/$(LEVEL)
CHECKS_THREADS ?= 4
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# Both levels share the constraints
CHECKS_SDC ?= constraints/tpf_func.sdc

# Views of the level's settings
CHECKS_SETTINGS ?= $(SETTINGS)
checks_setting = $(shell printf '%s\n' 'source $(CHECKS_SETTINGS)' 'puts [join [list $(1)]]' | tclsh)
CHECKS_TOP = $(call checks_setting,$$design_top)
CHECKS_CORE_PREFIX = $(call checks_setting,$$core_prefix)
CHECKS_LEFS ?= $(call checks_setting,$$tech_lef {*}$$cell_lefs $$macro_lef)
CHECKS_SLOW_LIBS ?= $(call checks_setting,{*}$$slow_libs)
CHECKS_FAST_LIBS ?= $(subst _SS_,_FF_,$(CHECKS_SLOW_LIBS))

# Lanes and scan chains of the level, from its design description, and its
# register files: a bank for each lane, a cell buffer for each pair of lanes
# and the result table
checks_define = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["defines"]["$(1)"])')
CHECKS_LANES ?= $(call checks_define,TPF_LANES)
CHECKS_CHAINS ?= $(call checks_define,TPF_CHAINS)
CHECKS_MACROS ?= $(shell echo $$(( $(CHECKS_LANES) + $(CHECKS_LANES) / 2 + 1 )))

# Benches on the RTL reach the tpf instance through the level's wrapper
CHECKS_BENCH_CORE ?= dut$(if $(CHECKS_CORE_PREFIX),.$(patsubst %.,%,$(CHECKS_CORE_PREFIX)))
checks_bench_files = $(PYTHON) scripts/bench_files.py $(DESIGN_JSON) --define-option '$(CHECKS_SIM_DEFINE)' \
  --define TPF_CORE=$(CHECKS_BENCH_CORE)

# Newest layout and netlist of the flow
checks_newest = $(or $(lastword $(wildcard $(addprefix $(CHECKS_STAGES)/,$(1)))),$(CHECKS_STAGES)/$(firstword $(1)))
CHECKS_PLACED_DEF ?= $(call checks_newest,3_place.def 4_cts.def 5_route.def 5_eco.def 6_final.def)
CHECKS_FINAL_DEF ?= $(call checks_newest,4_cts.def 5_route.def 5_eco.def 6_final.def)
CHECKS_FLOW_NETLIST := $(lastword $(wildcard $(CHECKS_STAGES)/5_route.v $(CHECKS_STAGES)/5_eco.v $(CHECKS_STAGES)/6_final.v))
CHECKS_NETLIST ?= $(or $(CHECKS_FLOW_NETLIST),$(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECKS_PLACED_DEF))).v)

# Write the placed layout's netlist where the flow has written none yet
define checks_netlist
	@if [ -z "$(CHECKS_FLOW_NETLIST)" ]; then \
	  mkdir -p $(dir $(CHECKS_NETLIST)); \
	  NETLIST_LEFS='$(CHECKS_LEFS)' NETLIST_DEF=$(CHECKS_PLACED_DEF) NETLIST_OUT=$(CHECKS_NETLIST) \
	    openroad -exit -no_init scripts/def_to_verilog.tcl > $(CHECKS_NETLIST).log 2>&1 || \
	    { tail -5 $(CHECKS_NETLIST).log; echo "FAIL $@: no netlist from $(CHECKS_PLACED_DEF)"; exit 1; }; \
	  tail -1 $(CHECKS_NETLIST).log; \
	fi
endef

# Parasitics from sign-off when it has run, else the flow's own extraction of
# the final layout, else estimated from the placement
CHECKS_SPEF_DIR ?= $(BUILD)/signoff/$(LEVEL)/parasitics
checks_spef = $(or $(wildcard $(CHECKS_SPEF_DIR)/$(1).spef),$(if $(filter %6_final.def,$(CHECKS_FINAL_DEF)),$(wildcard $(CHECKS_STAGES)/6_final.spef)),none)
CHECKS_SPEF_SS ?= $(call checks_spef,SS)
CHECKS_SPEF_FF ?= $(call checks_spef,FF)

.PHONY: survivor-conditions checks check-supply check-floorplan check-vt check-spares clock-report scan-flush reset-check bench-probes check-scan-enable \
  exception-report check-masks

# Run every check, so that one miss does not hide the others
CHECKS_ALL := check-floorplan check-vt check-spares clock-report scan-flush reset-check bench-probes check-scan-enable check-layout check-supply check-views $(CHECKS_EQUIVALENCE) \
  $(if $(RELEASE_BASE_LAYOUT),compare-base-views) $(if $(ECO_BASE),check-masks)

checks:
	@failed=""; \
	for target in $(CHECKS_ALL); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks: failed$$failed"; exit 1; fi; echo "checks: all passed"

# Floorplan, pins, layers and scan chains of the placed design
# A metal-only release keeps its base release's floorplan.
CHECKS_FLOORPLAN ?= $(firstword $(wildcard $(CHECKS_STAGES)/2_floorplan.def $(if $(ECO_BASE),$(ECO_BASE)/$(LEVEL)/2_floorplan.def)) \
  $(CHECKS_STAGES)/2_floorplan.def)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECKS_PLACED_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) \
	  --settings $(CHECKS_SETTINGS) --floorplan $(CHECKS_FLOORPLAN) --rtl $(TOP_RTL) \
	  --lanes $(CHECKS_LANES) --chains $(CHECKS_CHAINS) --macros $(CHECKS_MACROS)

# SLVT share of the placed cells, the spares apart
CHECKS_SPARE_PREFIX = $(call checks_setting,$$spare_prefix)

check-vt:
	$(PYTHON) scripts/vt_mix.py $(CHECKS_PLACED_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) --spare-prefix $(CHECKS_SPARE_PREFIX)

# Spare cells of the final layout against their plan, ties and reach, and
# the revision ties against the synthesized netlist
check-spares:
	$(PYTHON) scripts/check_spares.py $(CHECKS_FINAL_DEF) $(addprefix --lef ,$(CHECKS_LEFS)) \
	  --netlist $(CHECKS_STAGES)/1_synth.v --top $(CHECKS_TOP) --plan '$(call checks_setting,$$spare_plan)' \
	  --prefix $(CHECKS_SPARE_PREFIX) --tie $(call checks_setting,$$spare_tie) \
	  --distance $(call checks_setting,$$spare_distance) --revision '$(call checks_setting,$$revision_tie_pattern)' \
	  $(if $(wildcard $(CHECKS_STAGES)/eco/patch.tcl),--patch $(CHECKS_STAGES)/eco/patch.tcl)

# Setup at SS and hold at FF by path class, a report for the run records:
# every clk endpoint under CLASS_SETUP_MAX or CLASS_HOLD_MAX ps, sorted into
# the specification's path classes (Timing budget)
CLASS_SETUP_MAX ?= 30
CLASS_HOLD_MAX ?= 20
checks_class_env = CLASS_CORNER=$(1) CLASS_DELAY=$(2) CLASS_SLACK_MAX=$(3) CLASS_LIBERTY='$(4)' CLASS_SPEF=$(5) \
  CLASS_PREFIX='$(CHECKS_CORE_PREFIX)' CLASS_LEFS='$(CHECKS_LEFS)' CLASS_DEF=$(CHECKS_FINAL_DEF) CLASS_SDC=$(CHECKS_SDC) CLASS_RC=$(CHECKS_PLATFORM)/setRC.tcl

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CHECKS_DIR)/classes
	@echo "timing classes: $(CHECKS_FINAL_DEF), parasitics $(CHECKS_SPEF_SS) and $(CHECKS_SPEF_FF)"
	@$(call checks_class_env,SS,max,$(CLASS_SETUP_MAX),$(CHECKS_SLOW_LIBS),$(CHECKS_SPEF_SS)) openroad -exit -no_init \
	  -threads $$(( $(CHECKS_THREADS) / 2 )) scripts/timing_classes.tcl > $(CHECKS_DIR)/classes/SS.log 2>&1 & \
	$(call checks_class_env,FF,min,$(CLASS_HOLD_MAX),$(CHECKS_FAST_LIBS),$(CHECKS_SPEF_FF)) openroad -exit -no_init \
	  -threads $$(( $(CHECKS_THREADS) / 2 )) scripts/timing_classes.tcl > $(CHECKS_DIR)/classes/FF.log 2>&1; \
	wait; status=0; \
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/classes/$$corner.log; \
	  if grep -q '^PASS timing_classes' $$log; then sed -n '/^timing classes:/,$$p' $$log; \
	  else status=1; grep '^FAIL timing_classes' $$log || { tail -5 $$log; echo "FAIL timing_classes: $$corner did not finish"; }; fi; \
	done; exit $$status

# Clock tree figures at the slow and the fast corner, side by side
checks_clock_env = CLOCK_CORNER=$(1) CLOCK_LIBERTY='$(2)' CLOCK_SPEF=$(3) CLOCK_LEFS='$(CHECKS_LEFS)' \
  CLOCK_DEF=$(CHECKS_FINAL_DEF) CLOCK_SDC=$(CHECKS_SDC) CLOCK_RC=$(CHECKS_PLATFORM)/setRC.tcl

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@echo "clock report: $(CHECKS_FINAL_DEF), parasitics $(CHECKS_SPEF_SS) and $(CHECKS_SPEF_FF)"
	@$(call checks_clock_env,SS,$(CHECKS_SLOW_LIBS),$(CHECKS_SPEF_SS)) openroad -exit -no_init \
	  -threads $$(( $(CHECKS_THREADS) / 2 )) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/SS.log 2>&1 & \
	$(call checks_clock_env,FF,$(CHECKS_FAST_LIBS),$(CHECKS_SPEF_FF)) openroad -exit -no_init \
	  -threads $$(( $(CHECKS_THREADS) / 2 )) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/FF.log 2>&1; \
	wait; status=0; \
	for corner in SS FF; do \
	  log=$(CHECKS_DIR)/clock/$$corner.log; \
	  if grep -q '^clock arrival' $$log; then sed -n '/^clock arrival/,$$p' $$log; \
	  else grep '^FAIL clock_report' $$log || tail -5 $$log; fi; \
	  grep -q '^PASS clock_report' $$log || { status=1; grep -q '^FAIL clock_report' $$log || \
	    echo "FAIL clock_report: $$corner did not finish"; }; \
	done; exit $$status

# Shift through every chain of the newest netlist
scan-flush:
	$(checks_netlist)
	$(PYTHON) scripts/scan_flush --netlist $(CHECKS_NETLIST) --top $(CHECKS_TOP) --chains $(CHECKS_CHAINS) \
	  $(addprefix --lef ,$(CHECKS_LEFS)) \
	  --spare-prefix $(CHECKS_SPARE_PREFIX) --cells $(CHECKS_PLATFORM)/verilog/stdcell --model models/fakeregfile_64x64.sv \
	  --work $(CHECKS_DIR)/scan_flush --simulate '$(CHECKS_GATE_SIM)'

# No unknown control output after both resets, in a four-state simulation of
# the RTL, for each release order of the two resets
RESET_CHECK_ORDERS ?= late early

reset-check:
	@mkdir -p $(CHECKS_DIR)/reset
	@$(checks_bench_files) models/fakeregfile_64x64.sv scripts/reset_check_tb.sv > $(CHECKS_DIR)/reset/files.f
	@$(PYTHON) scripts/kit_models.py --cells $(CHECKS_PLATFORM)/verilog/stdcell --flavour L --flavour SL \
	  --out $(CHECKS_DIR)/reset/cells >> $(CHECKS_DIR)/reset/files.f
	@failed=0; for order in $(RESET_CHECK_ORDERS); do log=$(CHECKS_DIR)/reset/simulation_$$order.log; \
	  $(CHECKS_RESET_SIM) -f $(CHECKS_DIR)/reset/files.f +order=$$order > $$log 2>&1; \
	  code=$$?; grep '^reset check\|^PASS\|^FAIL' $$log; \
	  grep -q '^PASS reset_check' $$log && [ $$code = 0 ] || \
	    { grep -q '^FAIL reset_check' $$log || tail -5 $$log; \
	      echo "FAIL reset_check: release order $$order, simulator exit $$code"; failed=1; }; \
	done; exit $$failed

# Latest scan_en arrival at every scan flop and clock gate, at SS, against its settle time
CHECKS_SCAN_ENABLE_SETTLE ?= 2000

check-scan-enable:
	@mkdir -p $(CHECKS_DIR)/scan_enable
	@echo "scan enable check: $(CHECKS_FINAL_DEF), parasitics $(CHECKS_SPEF_SS)"
	@log=$(CHECKS_DIR)/scan_enable/SS.log; \
	SCAN_ENABLE_SETTLE=$(CHECKS_SCAN_ENABLE_SETTLE) SCAN_ENABLE_LEFS='$(CHECKS_LEFS)' \
	  SCAN_ENABLE_LIBERTY='$(CHECKS_SLOW_LIBS)' SCAN_ENABLE_DEF=$(CHECKS_FINAL_DEF) SCAN_ENABLE_SDC=$(CHECKS_SDC) \
	  SCAN_ENABLE_SPEF=$(CHECKS_SPEF_SS) SCAN_ENABLE_REPORT=$(CHECKS_DIR)/scan_enable/arrival.txt \
	  openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/scan_enable_check.tcl > $$log 2>&1; \
	code=$$?; \
	if grep -q '^enable pins' $$log; then sed -n '/^enable pins/,$$p' $$log; else grep '^FAIL scan_enable_check' $$log || tail -5 $$log; fi; \
	grep -q '^PASS scan_enable_check' $$log && [ $$code = 0 ] || \
	  { grep -q '^FAIL scan_enable_check' $$log || echo "FAIL scan_enable_check: openroad exit $$code"; exit 1; }

# Every bench run with the probes bound into the RTL: the event counter's
# wrap after its preload, the held data of the ring crossings and the
# schedule's invariants
PROBE_DIR ?= $(CHECKS_DIR)/probes
PROBE_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
PROBE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

bench-probes:
	@mkdir -p $(PROBE_DIR)
	@$(checks_bench_files) --bench tb/tpf_tb_probes.sv > $(PROBE_DIR)/files.f
	@$(PYTHON) scripts/kit_models.py --cells $(CHECKS_PLATFORM)/verilog/stdcell --flavour L --flavour SL \
	  --out $(PROBE_DIR)/cells >> $(PROBE_DIR)/files.f
	@failed=0; for run in $(PROBE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); log=$(PROBE_DIR)/$$name.log; \
	  $(CHECKS_PROBE_SIM) -f $(PROBE_DIR)/files.f $$(echo $$run | tr ',' ' ') +period_ns=$(PROBE_PERIOD) > $$log 2>&1; code=$$?; \
	  summary=$$(grep -h '^qualified data held' $$log | tail -1); \
	  if [ $$code = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ -n "$$summary" ] && \
	     ! grep -q '^note: no event counter preload bound\|^note: no qualified-data checks' $$log; then \
	    echo "bench probes: $$run passed, $$summary"; \
	  else \
	    echo "bench probes: $$run FAILED (exit $$code), see $$log"; grep -h 'BENCH FAIL\|mismatch\|Error\|error' $$log | head -3; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then echo "FAIL bench_probes: $$failed runs failed"; exit 1; fi; \
	echo "PASS bench_probes: every run passed with the probes bound"

# Conditions of the surviving mutants: each bench run on the RTL with
# counters bound in that count the cycles in which a survivor would first
# change the state. A measurement for the mutant record, not a check: it
# fails only when a run fails or leaves a counter out.
SURVIVOR_DIR ?= $(CHECKS_DIR)/survivors
SURVIVOR_CONDITIONS := zero_energy_write restart_live saturate_up step1_valid_at_reset reduce_idle best_reload bin_write_read

survivor-conditions:
	@mkdir -p $(SURVIVOR_DIR)
	@$(checks_bench_files) --bench scripts/survivor_conditions.sv > $(SURVIVOR_DIR)/files.f
	@$(PYTHON) scripts/kit_models.py --cells $(CHECKS_PLATFORM)/verilog/stdcell --flavour L --flavour SL \
	  --out $(SURVIVOR_DIR)/cells >> $(SURVIVOR_DIR)/files.f
	@failed=0; summary=$(SURVIVOR_DIR)/summary.txt; \
	echo "# Cycles in which each survivor's condition holds, summed over instances ($(LEVEL), make survivor-conditions)" > $$summary; \
	echo "run $(SURVIVOR_CONDITIONS)" >> $$summary; \
	for run in $(PROBE_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); log=$(SURVIVOR_DIR)/$$name.log; \
	  $(CHECKS_PROBE_SIM) -f $(SURVIVOR_DIR)/files.f $$(echo $$run | tr ',' ' ') +period_ns=$(PROBE_PERIOD) > $$log 2>&1; code=$$?; \
	  row=$$run; missing=; \
	  for condition in $(SURVIVOR_CONDITIONS); do \
	    count=$$(awk -v c=$$condition '$$1 == "condition" && $$2 == c { n++; s += $$4 } END { if (n) print s }' $$log); \
	    if [ -z "$$count" ]; then missing="$$missing $$condition"; count=none; fi; \
	    row="$$row $$count"; \
	  done; \
	  if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && [ -z "$$missing" ]; then \
	    echo "$$row" >> $$summary; \
	  else \
	    echo "survivor conditions: $$run FAILED (exit $$code, counters missing:$${missing:- none}), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	sed -n "2,\$$p" $$summary | sed "s/^/  /"; \
	if [ $$failed != 0 ]; then echo "FAIL survivor_conditions: $$failed runs failed"; exit 1; fi; \
	echo "survivor conditions: $(words $(PROBE_RUNS)) runs counted, $$summary"

# Endpoints of every timing exception, in each mode, on the final layout
exception-report:
	@mkdir -p $(CHECKS_DIR)/exceptions
	@status=0; for mode in func shift; do \
	  log=$(CHECKS_DIR)/exceptions/$$mode.log; \
	  EXCEPTION_MODE=$$mode EXCEPTION_LEFS='$(CHECKS_LEFS)' EXCEPTION_LIBERTY='$(CHECKS_SLOW_LIBS)' \
	    EXCEPTION_DEF=$(CHECKS_FINAL_DEF) EXCEPTION_SDC=constraints/tpf_$$mode.sdc \
	    openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/exception_report.tcl > $$log 2>&1; code=$$?; \
	  grep -E "^($$mode |[0-9]+ exceptions|PASS |FAIL )" $$log; \
	  grep -q '^PASS exception_report' $$log && [ $$code = 0 ] || \
	    { grep -q '^FAIL exception_report' $$log || { tail -5 $$log; echo "FAIL exception_report: $$mode, exit $$code"; }; status=1; }; \
	done; exit $$status

# Supply feed: every rail still reaches a strap once each top-layer supply
# shape narrower than a chip strap is taken away with its cuts
CHECKS_FEED_DEF ?= $(BUILD)/$(LEVEL)/6_final.def

check-supply:
	@mkdir -p $(CHECKS_DIR)/supply
	@log=$(CHECKS_DIR)/supply/check.log; \
	( FEED_DIR=$(CHECKS_DIR)/supply FEED_SETTINGS=$(SETTINGS) FEED_DEF=$(CHECKS_FEED_DEF) \
	  $(BACKEND_PNR) scripts/check_supply_feed.tcl; echo $$? > $$log.rc ) > $$log 2>&1; \
	grep '^supply feed\|^PASS\|^FAIL' $$log; \
	test "$$(cat $$log.rc)" = 0 && grep -q '^PASS supply_feed' $$log || \
	  { grep -q '^FAIL supply_feed' $$log || { tail -5 $$log; echo "FAIL supply_feed: stopped without a verdict"; }; exit 1; }

# Masks that a change of the base layout remakes: metal and via layers that
# differ are listed, a base layer or cell instance that differs fails
CHECKS_MASKS_BASE ?= $(if $(ECO_BASE),$(ECO_BASE)/$(LEVEL)/6_final.gds)
CHECKS_MASKS_NEW ?= $(BUILD)/$(LEVEL)/6_final.gds
CHECKS_MASKS_THREADS ?= 3

check-masks:
	@if [ -z "$(CHECKS_MASKS_BASE)" ]; then \
	  echo "FAIL check_masks: no base layout: give ECO_BASE, the build folder of the release that this layout changes"; exit 1; fi
	@mkdir -p $(CHECKS_DIR)/masks
	@log=$(CHECKS_DIR)/masks/check.log; rm -f $$log.exit; \
	{ $(PYTHON) scripts/check_masks.py $(CHECKS_MASKS_BASE) $(CHECKS_MASKS_NEW) --platform $(CHECKS_PLATFORM) \
	    --out $(CHECKS_DIR)/masks --threads $(CHECKS_MASKS_THREADS); echo $$? > $$log.exit; } 2>&1 | tee $$log; \
	code=$$(cat $$log.exit 2>/dev/null); \
	grep -q '^PASS check_masks' $$log && [ "$$code" = 0 ] || \
	  { grep -q '^FAIL check_masks' $$log || echo "FAIL check_masks: stopped with exit $${code:-unknown}, see $$log"; exit 1; }
