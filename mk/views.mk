# Hand-off view checks

PYTHON ?= python3
VIEWS_DIR ?= $(BUILD)/$(LEVEL)/views
VIEWS_LEF ?= $(VIEWS_DIR)/$(LEVEL).lef
VIEWS_LIB_SS ?= $(VIEWS_DIR)/$(LEVEL)_ss.lib
VIEWS_LIB_FF ?= $(VIEWS_DIR)/$(LEVEL)_ff.lib
VIEWS_NETLIST ?= $(VIEWS_DIR)/$(LEVEL).v
VIEWS_SPEF ?= $(VIEWS_DIR)/$(LEVEL).spef
VIEWS_SDC ?= $(VIEWS_DIR)/$(LEVEL).sdc
VIEWS_PIN_ORDER ?= $(VIEWS_DIR)/pin_order.csv
VIEWS_LIMITS ?= signoff/$(LEVEL).limits.toml
VIEWS_SETTINGS ?= $(SETTINGS)
VIEWS_DESIGN_JSON ?= $(DESIGN_JSON)
VIEWS_WORK ?= $(or $(CHECKS_DIR),$(BUILD)/checks)/views
# The level's lanes, scan chains and register files, as the project checks count them
VIEWS_LANES ?= $(CHECKS_LANES)
VIEWS_CHAINS ?= $(CHECKS_CHAINS)
VIEWS_MACROS ?= $(CHECKS_MACROS)
# Command prefix of every reader, for example taskset -c 13
VIEWS_PIN ?=

VIEWS_OPENROAD = $(VIEWS_PIN) openroad -threads 1 -no_init -no_splash -exit
VIEWS_STA = $(VIEWS_PIN) sta -no_splash -exit
views_env = VIEWS_SETTINGS=$(VIEWS_SETTINGS) VIEWS_DESIGN=$(LEVEL) VIEWS_WORK=$(VIEWS_WORK)

# Run one reader on the files it needs, showing its progress and verdict
# Arguments: check name, files, command
# A missing file, a crash or a log without the check's PASS line fails.
define views_run
	@mkdir -p $(VIEWS_WORK)
	@for file in $(2); do test -f $$file || { echo "FAIL $(1): no file $$file"; exit 1; }; done
	@( $(3); echo $$? > $(VIEWS_WORK)/$(1).rc ) 2>&1 | tee $(VIEWS_WORK)/$(1).log | \
	  grep --line-buffered -E '^(  ok|  MISS|PASS |FAIL |[a-z][a-z ]*: )'
	@grep -q '^PASS ' $(VIEWS_WORK)/$(1).log && [ "$$(cat $(VIEWS_WORK)/$(1).rc)" = 0 ] || \
	  { grep -q '^FAIL ' $(VIEWS_WORK)/$(1).log || { tail -5 $(VIEWS_WORK)/$(1).log; \
	    echo "FAIL $(1): exit $$(cat $(VIEWS_WORK)/$(1).rc) without a verdict"; }; exit 1; }
endef

.PHONY: check-views check-lef check-liberty check-liberty-ss check-liberty-ff check-sdc check-netlist check-pin-order

# Run every view check, so that one miss does not hide the others
# Each runs in its own make, which reads this file again when the top
# makefile does not include it.
VIEWS_CHECKS := check-lef check-liberty-ss check-liberty-ff check-sdc check-netlist check-pin-order
VIEWS_TOP := $(firstword $(MAKEFILE_LIST))
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(VIEWS_TOP) \
  $(if $(shell grep -qs '^include mk/views.mk' $(VIEWS_TOP) && echo included),,-f mk/views.mk)

check-views:
	@failed=""; \
	for target in $(VIEWS_CHECKS); do $(VIEWS_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "check-views: failed$$failed"; exit 1; fi; echo "check-views: all passed"

# Abstract: the L outline, the free notch and the pins' reach
check-lef:
	$(call views_run,lef,$(VIEWS_LEF) $(VIEWS_SETTINGS),$(views_env) VIEWS_LEF=$(VIEWS_LEF) \
	  $(VIEWS_OPENROAD) scripts/check_lef.tcl)

# Timing models: ports, arcs and the port budgets, one corner a session
check-liberty: check-liberty-ss check-liberty-ff

check-liberty-ss:
	$(call views_run,liberty_ss,$(VIEWS_LIB_SS) $(VIEWS_SDC),$(views_env) VIEWS_CORNER=SS VIEWS_LIB=$(VIEWS_LIB_SS) \
	  VIEWS_SDC=$(VIEWS_SDC) VIEWS_LANES=$(VIEWS_LANES) VIEWS_CHAINS=$(VIEWS_CHAINS) $(VIEWS_STA) scripts/check_liberty.tcl)

check-liberty-ff:
	$(call views_run,liberty_ff,$(VIEWS_LIB_FF) $(VIEWS_SDC),$(views_env) VIEWS_CORNER=FF VIEWS_LIB=$(VIEWS_LIB_FF) \
	  VIEWS_SDC=$(VIEWS_SDC) VIEWS_LANES=$(VIEWS_LANES) VIEWS_CHAINS=$(VIEWS_CHAINS) $(VIEWS_STA) scripts/check_liberty.tcl)

# Constraints: no sourced file, every port delay a number
check-sdc:
	$(call views_run,sdc,$(VIEWS_SDC) $(VIEWS_NETLIST) $(VIEWS_LIMITS) $(VIEWS_DESIGN_JSON),$(PYTHON) scripts/check_view_sdc.py \
	  $(VIEWS_SDC) --netlist $(VIEWS_NETLIST) --limits $(VIEWS_LIMITS) --design $(VIEWS_DESIGN_JSON))

# Netlist with its parasitics: macros, annotation and port timing
check-netlist:
	$(call views_run,netlist,$(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC),$(views_env) VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_SDC) VIEWS_MACROS=$(VIEWS_MACROS) $(VIEWS_STA) scripts/check_netlist_spef.tcl)

# Pin order against the abstract, edge by edge
check-pin-order:
	$(call views_run,pin_order,$(VIEWS_LEF) $(VIEWS_PIN_ORDER) $(VIEWS_SETTINGS),$(views_env) VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_PIN_ORDER=$(VIEWS_PIN_ORDER) $(VIEWS_OPENROAD) scripts/check_pin_order.tcl)
