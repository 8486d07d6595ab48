# Functional change order: the patch of the routed netlist

ECO_NETLIST ?=
ECO_DEF ?= $(if $(ECO_BASE),$(ECO_BASE)/$(LEVEL)/6_final.def,$(BACKEND_DIR)/5_route.def)
ECO_DIR ?= $(BACKEND_DIR)/eco
ECO_REACH ?= 40
ECO_SOURCES := $(BACKEND_FLOW)/eco_patch.py $(BACKEND_FLOW)/eco_netlist.py $(BACKEND_FLOW)/eco_simulate.py \
  $(BACKEND_FLOW)/eco_tcl.py

# Views of the flow's settings
eco_setting = $(shell printf '%s\n' 'source $(BACKEND_FLOW)/settings.tcl' 'puts [join [list $(1)]]' | tclsh)
ECO_MODE ?= $(if $(filter 1,$(call eco_setting,$$eco_metal_only)),metal,all)
ECO_LIBERTY ?= $(call eco_setting,{*}$$slow_libs)
ECO_LEFS ?= $(call eco_setting,{*}$$cell_lefs $$macro_lef)
ECO_SPARE_PREFIX ?= $(call eco_setting,[expr {[info exists spare_prefix] ? "$${spare_prefix}_" : "spare_"}])
ECO_NAMED_TIES ?= $(call eco_setting,{*}$$eco_named_ties)

.PHONY: eco-patch
eco-patch:
	@test -n "$(ECO_NETLIST)" || { echo "FAIL eco_patch: name the synthesized netlist of the changed RTL in ECO_NETLIST"; exit 1; }

# Write the change script and its report, and no script where the tool stops
# The layout is no prerequisite, so that a routed layout is never built anew
# for a changed RTL. Without ECO_NETLIST the script has no rule, and the
# change-order stage takes the one that is there.
ifneq ($(ECO_NETLIST),)
eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.tcl: $(ECO_NETLIST) $(ECO_SOURCES) backend-force
	@test -f "$(ECO_DEF)" || { echo "FAIL eco_patch: no layout $(ECO_DEF)"; exit 1; }
	@test "$(ECO_MODE)" = metal || test "$(ECO_MODE)" = all || { echo "FAIL eco_patch: ECO_MODE is metal or all, not '$(ECO_MODE)'"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	@echo "eco patch: $(ECO_MODE) change from $(ECO_NETLIST) onto $(ECO_DEF)"
	@{ $(PINNED) $(PYTHON) $(BACKEND_FLOW)/eco_patch.py --def $(ECO_DEF) --netlist $(ECO_NETLIST) --mode $(ECO_MODE) \
	    --reach $(ECO_REACH) --spare-prefix '$(ECO_SPARE_PREFIX)' $(foreach pattern,$(ECO_NAMED_TIES),--named-ties '$(pattern)') \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    $(addprefix --lef ,$(ECO_LEFS)) --tcl $@ --report $(ECO_DIR)/patch.rpt; echo $$? > $(ECO_DIR)/patch.rc; } 2>&1 \
	  | tee $(ECO_DIR)/patch.log
	@test "$$(cat $(ECO_DIR)/patch.rc)" = 0 || { rm -f $@; exit 1; }
endif
