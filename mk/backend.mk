# Clock tree, routing, finish and hand-off views

ifeq ($(origin BACKEND_PNR),undefined)
include tools/backend.mk
endif

BACKEND_DIR ?= $(BUILD)/$(LEVEL)
BACKEND_REPORTS ?= $(BACKEND_DIR)/reports
BACKEND_LOGS ?= $(BACKEND_DIR)/logs
BACKEND_VIEWS ?= $(BACKEND_DIR)/views
BACKEND_FLOW ?= flow
BACKEND_SDC_FUNC ?= constraints/tpf_func.sdc
BACKEND_SDC_SHIFT ?= constraints/tpf_shift.sdc
BACKEND_CORNERS ?= SS TT FF
BACKEND_PICTURE ?= runs/layout.png
BACKEND_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Clock, input ports and output ports whose registers are held to the mean arrival
BACKEND_PORT_GROUPS ?= clk {lane_*} {out_*} ring_clk {ring_in*} {ring_out*}

# Files that every stage reads
BACKEND_SOURCES := $(BACKEND_FLOW)/settings.tcl $(SETTINGS) $(BACKEND_FLOW)/open.tcl $(BACKEND_FLOW)/report.tcl \
  $(BACKEND_SDC_FUNC) $(BACKEND_SDC_SHIFT) $(BACKEND_HOOKS) tools/backend.mk

# Session settings of a stage: input database, tree built, corners, shift mode
backend_env = FLOW_DIR=$(BACKEND_FLOW) FLOW_SETTINGS=$(SETTINGS) STAGE_DIR=$(BACKEND_DIR) REPORT_DIR=$(BACKEND_REPORTS) \
  SDC_FUNC=$(BACKEND_SDC_FUNC) SDC_SHIFT=$(BACKEND_SDC_SHIFT) STAGE_HOOKS=$(BACKEND_HOOKS) \
  PORT_GROUPS='$(BACKEND_PORT_GROUPS)' STAGE_INPUT=$(1) CLOCK_TREE_BUILT=$(2) \
  STAGE_CORNERS='$(3)' STAGE_SHIFT=$(4)

# Refresh a stage's stamp only when the content of its inputs changes
define backend_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2) $(BACKEND_PNR)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "backend: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage script and keep its log, showing its progress lines
# Arguments: script, log, input database, tree built, corners, shift mode, more settings
define backend_run
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS)
	@echo "backend: $(2) from $(3)"
	@( $(call backend_env,$(3),$(4),$(5),$(6)) $(7) $(BACKEND_PNR) $(BACKEND_FLOW)/$(1).tcl; \
	  echo $$? > $(BACKEND_LOGS)/$(2).rc ) 2>&1 | tee $(BACKEND_LOGS)/$(2).log | grep --line-buffered '^stage:'
	@test "$$(cat $(BACKEND_LOGS)/$(2).rc)" = 0 || { tail -20 $(BACKEND_LOGS)/$(2).log; exit 1; }
endef

.PHONY: cts route eco finish views backend-force

# Clock tree
cts: $(BACKEND_DIR)/4_cts.odb

$(BACKEND_DIR)/4_cts.inputs: $(BACKEND_DIR)/3_place.odb backend-force
	$(call backend_stamp,$< $(BACKEND_FLOW)/cts.tcl $(BACKEND_SOURCES),$(call backend_env,$<,0,$(BACKEND_CORNERS),1))

$(BACKEND_DIR)/4_cts.odb: $(BACKEND_DIR)/4_cts.inputs
	$(call backend_run,cts,4_cts,$(BACKEND_DIR)/3_place.odb,0,$(BACKEND_CORNERS),1)

$(BACKEND_DIR)/4_cts.def: $(BACKEND_DIR)/4_cts.odb ;

# Global and detailed routing
route: $(BACKEND_DIR)/5_route.odb

$(BACKEND_DIR)/5_route.inputs: $(BACKEND_DIR)/4_cts.odb backend-force
	$(call backend_stamp,$< $(BACKEND_FLOW)/route.tcl $(BACKEND_SOURCES),$(call backend_env,$<,1,$(BACKEND_CORNERS),1))

$(BACKEND_DIR)/5_route.odb: $(BACKEND_DIR)/5_route.inputs
	$(call backend_run,route,5_route,$(BACKEND_DIR)/4_cts.odb,1,$(BACKEND_CORNERS),1)

$(BACKEND_DIR)/5_route.def $(BACKEND_DIR)/5_route.v: $(BACKEND_DIR)/5_route.odb ;

# Change order on the routed design: listed change scripts, the build folder's
# patch, then the last repair
# With ECO_BASE, the build folder of a finished layout, the stage starts from
# that layout's final database and not from this folder's routed one, so that
# a changed RTL is patched onto it and not built anew. The patch is the one
# that make eco-patch wrote, or writes first where the command names ECO_NETLIST.
BACKEND_ECO_CHANGES := $(shell printf '%s\n' 'source $(SETTINGS)' 'puts [join $$eco_changes]' | tclsh)
BACKEND_ECO_INPUT ?= $(if $(ECO_BASE),$(ECO_BASE)/$(LEVEL)/6_final.odb,$(BACKEND_DIR)/5_route.odb)
BACKEND_ECO_PATCH ?= $(if $(ECO_NETLIST),$(BACKEND_DIR)/eco/patch.tcl,$(wildcard $(BACKEND_DIR)/eco/patch.tcl))

eco: $(BACKEND_DIR)/5_eco.odb

$(BACKEND_DIR)/5_eco.inputs: $(BACKEND_ECO_INPUT) $(BACKEND_ECO_PATCH) backend-force
	$(call backend_stamp,$< $(BACKEND_FLOW)/eco.tcl $(BACKEND_ECO_CHANGES) $(BACKEND_ECO_PATCH) $(BACKEND_SOURCES),$(call backend_env,$<,1,$(BACKEND_CORNERS),1))

$(BACKEND_DIR)/5_eco.odb: $(BACKEND_DIR)/5_eco.inputs
	$(call backend_run,eco,5_eco,$(BACKEND_ECO_INPUT),1,$(BACKEND_CORNERS),1,ECO_PATCH=$(BACKEND_ECO_PATCH))

$(BACKEND_DIR)/5_eco.def $(BACKEND_DIR)/5_eco.v: $(BACKEND_DIR)/5_eco.odb ;

# Final database, netlist, GDS and picture
finish: $(BACKEND_DIR)/6_final.gds $(BACKEND_PICTURE)

$(BACKEND_DIR)/6_final.inputs: $(BACKEND_DIR)/5_eco.odb backend-force
	$(call backend_stamp,$< $(BACKEND_FLOW)/finish.tcl $(BACKEND_SOURCES),$(call backend_env,$<,1,$(BACKEND_CORNERS),1))

$(BACKEND_DIR)/6_final.odb: $(BACKEND_DIR)/6_final.inputs
	$(call backend_run,finish,6_final,$(BACKEND_DIR)/5_eco.odb,1,$(BACKEND_CORNERS),1)

$(BACKEND_DIR)/6_final.def $(BACKEND_DIR)/6_final.v: $(BACKEND_DIR)/6_final.odb ;

$(BACKEND_DIR)/6_final.gds: $(BACKEND_DIR)/6_final.def $(BACKEND_FLOW)/gds_merge.py
	@echo "backend: merging the GDS"
	klayout -zz -r $(BACKEND_FLOW)/gds_merge.py -rd platform=$(BACKEND_PLATFORM) \
	  -rd def_file=$< -rd top=$(LEVEL) -rd allow_empty='fakeregfile_.*' -rd out=$@ \
	  > $(BACKEND_LOGS)/gds.log 2>&1 || { tail -20 $(BACKEND_LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(BACKEND_LOGS)/gds.log

$(BACKEND_PICTURE): $(BACKEND_DIR)/6_final.def $(BACKEND_FLOW)/picture.tcl
	@echo "backend: drawing $@"
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ FLOW_DIR=$(BACKEND_FLOW) FLOW_SETTINGS=$(SETTINGS) \
	  openroad -no_splash -exit $(BACKEND_FLOW)/picture.tcl > $(BACKEND_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(BACKEND_LOGS)/picture.log; exit 1; }

# Hand-off views
# The Liberty views are written one corner a session from constraints without
# set_driving_cell, which would count the port driver into every arc.
BACKEND_VIEW_FILES := $(addprefix $(BACKEND_VIEWS)/$(LEVEL),.lef _ss.lib _ff.lib .spef .v .sdc)

backend_view_env = VIEW_DIR=$(BACKEND_VIEWS) SDC_FUNC=$(BACKEND_VIEWS)/$(LEVEL)_undriven.sdc DESIGN=$(LEVEL)

views: $(BACKEND_VIEW_FILES) $(BACKEND_VIEWS)/pin_order.csv

# Pin order on each edge, for the blocks that abut
$(BACKEND_VIEWS)/pin_order.csv: $(BACKEND_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< --out $@

$(BACKEND_VIEWS)/$(LEVEL)_undriven.sdc: $(BACKEND_SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(BACKEND_VIEWS)/views.inputs: $(BACKEND_DIR)/6_final.odb $(BACKEND_VIEWS)/$(LEVEL)_undriven.sdc backend-force
	$(call backend_stamp,$(BACKEND_DIR)/6_final.odb $(BACKEND_VIEWS)/$(LEVEL)_undriven.sdc $(BACKEND_FLOW)/views.tcl $(BACKEND_SOURCES),$(BACKEND_VIEWS))

$(BACKEND_VIEWS)/$(LEVEL)_ss.lib: $(BACKEND_VIEWS)/views.inputs
	$(call backend_run,views,views_ss,$(BACKEND_DIR)/6_final.odb,1,SS,0,$(backend_view_env))

$(BACKEND_VIEWS)/$(LEVEL)_ff.lib: $(BACKEND_VIEWS)/$(LEVEL)_ss.lib
	$(call backend_run,views,views_ff,$(BACKEND_DIR)/6_final.odb,1,FF,0,$(backend_view_env))

$(addprefix $(BACKEND_VIEWS)/$(LEVEL),.lef .spef .v): $(BACKEND_VIEWS)/$(LEVEL)_ss.lib ;

# The fast session gives the constraints their minimum port delays.
$(BACKEND_VIEWS)/$(LEVEL).sdc: $(BACKEND_VIEWS)/$(LEVEL)_ff.lib ;
