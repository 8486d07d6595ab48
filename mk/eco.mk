# Functional change order: the patch of the routed netlist

ECO_NETLIST ?=
ECO_DEF ?= $(if $(ECO_BASE),$(ECO_BASE)/$(LEVEL)/6_final.def,$(BACKEND_DIR)/5_route.def)
ECO_DIR ?= $(BACKEND_DIR)/eco
ECO_REACH ?= 40
ECO_SOURCES := $(BACKEND_FLOW)/eco_patch.py $(BACKEND_FLOW)/eco_netlist.py $(BACKEND_FLOW)/eco_simulate.py \
  $(BACKEND_FLOW)/eco_tcl.py $(BACKEND_FLOW)/eco_estimate.tcl

# Layout database and parasitics that the timing estimate reads, beside the DEF
ECO_ODB ?= $(patsubst %.def,%.odb,$(ECO_DEF))
ECO_SPEF ?= $(patsubst %.def,%.spef,$(ECO_DEF))
ECO_ESTIMATE_ENV = $(call backend_env,$(ECO_ODB),1,SS FF,1) REPORT_DIR=$(ECO_DIR)/estimate ESTIMATE_SPEF=$(ECO_SPEF)

# Views of the flow's settings
eco_setting = $(shell printf '%s\n' 'source $(SETTINGS)' 'puts [join [list $(1)]]' | tclsh)
ECO_MODE ?= $(if $(filter 1,$(call eco_setting,$$eco_metal_only)),metal,all)
ECO_LIBERTY ?= $(call eco_setting,{*}$$slow_libs)
ECO_LEFS ?= $(call eco_setting,{*}$$cell_lefs $$macro_lef)
ECO_SPARE_PREFIX ?= $(call eco_setting,[expr {[info exists spare_prefix] ? "$${spare_prefix}_" : "spare_"}])
ECO_NAMED_TIES ?= $(call eco_setting,{*}$$eco_named_ties)
# Supply strap layers whose narrow pieces the patch widens, as the grid step does
ECO_STRAP_RULES ?= $(call eco_setting,M9:$$strap_width:$$strap_spacing M8:$$m8_width:$$m8_spacing)

.PHONY: eco-patch
eco-patch:
	@test -n "$(ECO_NETLIST)" || { echo "FAIL eco_patch: name the synthesized netlist of the changed RTL in ECO_NETLIST"; exit 1; }

# Write the change script and its report, and no script where the tool stops
# The layout is a prerequisite only where it is the release base's, which
# make builds from that release's commit; a routed layout of this tree is
# never built anew for a changed RTL. Without ECO_NETLIST the script has no
# rule, and the change-order stage takes the one that is there. The script
# is written again only when the content of its inputs changes.
ifneq ($(ECO_NETLIST),)
eco-patch: $(ECO_DIR)/patch.tcl

ECO_ARGUMENTS = --mode $(ECO_MODE) --reach $(ECO_REACH) --spare-prefix '$(ECO_SPARE_PREFIX)' \
  $(foreach pattern,$(ECO_NAMED_TIES),--named-ties '$(pattern)') $(addprefix --strap-rule ,$(ECO_STRAP_RULES)) \
  $(addprefix --liberty ,$(ECO_LIBERTY)) \
  $(addprefix --lef ,$(ECO_LEFS))

$(ECO_DIR)/patch.inputs: $(ECO_NETLIST) $(filter $(ECO_DEF),$(RELEASE_BASE_LAYOUT)) backend-force
	@test -f "$(ECO_DEF)" || { echo "FAIL eco_patch: no layout $(ECO_DEF)"; exit 1; }
	@test -f "$(ECO_ODB)" -a -f "$(ECO_SPEF)" || { echo "FAIL eco_patch: the timing estimate needs $(ECO_ODB) and $(ECO_SPEF)"; exit 1; }
	@test "$(ECO_MODE)" = metal || test "$(ECO_MODE)" = all || { echo "FAIL eco_patch: ECO_MODE is metal or all, not '$(ECO_MODE)'"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_NETLIST) $(ECO_DEF) $(ECO_SPEF) $(ECO_SOURCES) $(BACKEND_SOURCES); \
	  echo '$(ECO_ARGUMENTS) $(BACKEND_PNR)'; } > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO_DIR)/patch.tcl; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.inputs
	@rm -f $@
	@echo "eco patch: $(ECO_MODE) change from $(ECO_NETLIST) onto $(ECO_DEF)"
	@{ $(ECO_ESTIMATE_ENV) $(PINNED) $(PYTHON) $(BACKEND_FLOW)/eco_patch.py --def $(ECO_DEF) --netlist $(ECO_NETLIST) \
	    $(ECO_ARGUMENTS) --timer '$(BACKEND_PNR)' --timer-script $(BACKEND_FLOW)/eco_estimate.tcl \
	    --tcl $@ --report $(ECO_DIR)/patch.rpt; echo $$? > $(ECO_DIR)/patch.rc; } 2>&1 \
	  | tee $(ECO_DIR)/patch.log
	@test "$$(cat $(ECO_DIR)/patch.rc)" = 0 || { rm -f $@; exit 1; }
endif
