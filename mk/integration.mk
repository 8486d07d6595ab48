# Integration trial of the hand-off views

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_THREADS ?= 4
# Pictures go to the trial folder; set runs for the committed ones
INTEGRATION_PICTURES ?= $(INTEGRATION_DIR)

# Parent floorplan
# The channel holds a parent pin (0.192 um), 1 um, the ring's two 1.6 um
# straps 0.8 um apart and 1 um to the block, 6.2 um in all, and is a whole
# number of 8.64 um, the period at which every routing layer's tracks repeat,
# so that the block's pins stay on the parent's tracks. 8.64 um put the
# 12-lane notch's horizontal edge 0.03 um above a boundary of the global
# router's 0.57 um cells, which left its pins no capacity, so the channel is
# twice that period.
INTEGRATION_CHANNEL ?= 17.28
# The gap is 20 tracks of M4 and M5: the pins keep well over the wide-metal
# spacing from the other block's obstruction, and the marker pin and the
# first pin of the horizontal edge, 1.13 um from the notch's inner corner,
# still face an edge of the stand-in.
INTEGRATION_GAP ?= 0.96
INTEGRATION_RING_WIDTH ?= 1.6
INTEGRATION_RING_SPACING ?= 0.8
INTEGRATION_RING_OFFSET ?= 1.0
INTEGRATION_CUT_PITCH = $(call checks_setting,$$top_cut_pitch)
# The parent's check and its chip straps, and the stand-in's M8 supply
# straps, take the block's strap width and pitch
INTEGRATION_STRAP_WIDTH = $(call checks_setting,$$strap_width)
INTEGRATION_STRAP_PITCH = $(call checks_setting,$$m9_pitch)
INTEGRATION_STRAP_INSET ?= 1.0

# Routing and its check
INTEGRATION_ROUTE_ITERATIONS ?= 20
INTEGRATION_TRACKS ?= 3
# The planted stand-in overlaps the L by one M4 and M5 track
INTEGRATION_OVERLAP ?= 0.048
# The planted abstract with a supply shape too narrow for a chip strap:
# tpf6's release 1.0, and at tpf a copy of the abstract with one strap cut
INTEGRATION_SLIVER_LEF ?= $(if $(filter tpf6,$(LEVEL)),tests/integration/tpf6_1_0.lef,$(INTEGRATION_LEVEL_DIR)/sliver_abstract/$(LEVEL).lef)
# The planted wire delay run scales every budget by this, which puts each
# budget below its class's wire delay
INTEGRATION_BUDGET_SCALE ?= 0.00001

INTEGRATION_LEVEL_DIR = $(INTEGRATION_DIR)/$(LEVEL)
INTEGRATION_PICTURE_TAG = $(if $(filter tpf,$(LEVEL)),,_$(LEVEL))
INTEGRATION_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Write a parent for the abstract given, with the options given
# Arguments: folder, abstract, generator options
integration_parent = $(PYTHON) scripts/integration_parent.py --design $(LEVEL) --lef $(2) \
  --pin-order $(VIEWS_PIN_ORDER) --netlist $(VIEWS_NETLIST) --out $(1) \
  --channel $(INTEGRATION_CHANNEL) --gap $(INTEGRATION_GAP) --strap-width $(INTEGRATION_STRAP_WIDTH) \
  --strap-pitch $(INTEGRATION_STRAP_PITCH) --strap-inset $(INTEGRATION_STRAP_INSET) $(3) > $(1).log 2>&1

# Build the parent's grid and route it
# Arguments: folder, abstract, detailed routing iterations, 1 to route a congested parent anyway
integration_route = TRIAL_DIR=$(abspath $(1)) TRIAL_DESIGN=$(LEVEL) TRIAL_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
  TRIAL_BLOCK_LEF=$(abspath $(2)) TRIAL_THREADS=$(INTEGRATION_THREADS) TRIAL_RING_WIDTH=$(INTEGRATION_RING_WIDTH) \
  TRIAL_RING_SPACING=$(INTEGRATION_RING_SPACING) TRIAL_RING_OFFSET=$(INTEGRATION_RING_OFFSET) \
  TRIAL_CUT_PITCH=$(INTEGRATION_CUT_PITCH) TRIAL_STRAP_WIDTH=$(INTEGRATION_STRAP_WIDTH) \
  TRIAL_STRAP_PITCH=$(INTEGRATION_STRAP_PITCH) TRIAL_DROUTE_ITERATIONS=$(3) TRIAL_ALLOW_CONGESTION=$(4) \
  $(PINNED) openroad -no_init -no_splash -exit scripts/integration_route.tcl >> $(1).log 2>&1

# Check the routed parent
# Arguments: folder, abstract
integration_check = $(PINNED) openroad -python -no_init -exit -threads 1 scripts/check_integration.py \
  $(1)/$(LEVEL)_parent_routed.def --lef $(INTEGRATION_TECH_LEF) --lef $(2) --lef $(1)/cluster_standin.lef \
  --design $(LEVEL) --tracks $(INTEGRATION_TRACKS) --strap-width $(INTEGRATION_STRAP_WIDTH) \
  --report $(1)/check.rpt >> $(1).log 2>&1

# Measure the parent's wire delay at SS
# Arguments: log, further settings
integration_timing = TRIAL_DIR=$(abspath $(INTEGRATION_LEVEL_DIR)/parent) TRIAL_DESIGN=$(LEVEL) \
  TRIAL_BLOCK_LIB=$(abspath $(VIEWS_LIB_SS)) TRIAL_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(2) \
  $(PINNED) sta -no_splash -exit scripts/integration_timing.tcl > $(1) 2>&1

# Run a parent with a planted fault, which the check must find
# Arguments: name, abstract, generator options, the check's line that names the fault
define integration_fault
	@echo "integration trial: $(LEVEL) fault $(1)"
	@$(call integration_parent,$(INTEGRATION_LEVEL_DIR)/$(1),$(2),$(3)) && \
	  $(call integration_route,$(INTEGRATION_LEVEL_DIR)/$(1),$(2),0,1) || \
	  { tail -5 $(INTEGRATION_LEVEL_DIR)/$(1).log; echo "FAIL integration_trial: fault $(1) did not reach the check"; exit 1; }
	@if $(call integration_check,$(INTEGRATION_LEVEL_DIR)/$(1),$(2)); then \
	  echo "FAIL integration_trial: the check passed the parent with fault $(1)"; exit 1; fi
	@grep -E '$(4)' $(INTEGRATION_LEVEL_DIR)/$(1).log || \
	  { grep '^FAIL\|^check_integration' $(INTEGRATION_LEVEL_DIR)/$(1).log | tail -5; \
	    echo "FAIL integration_trial: the check failed fault $(1) without naming it"; exit 1; }
endef

.PHONY: integration-trial

ifeq ($(origin LEVEL),command line)
integration-trial: views
	@rm -rf $(INTEGRATION_LEVEL_DIR) && mkdir -p $(INTEGRATION_LEVEL_DIR)
	@echo "integration trial: $(LEVEL) from $(VIEWS_DIR), log in $(INTEGRATION_LEVEL_DIR)/parent.log"
	@$(call integration_parent,$(INTEGRATION_LEVEL_DIR)/parent,$(VIEWS_LEF),) || \
	  { tail -3 $(INTEGRATION_LEVEL_DIR)/parent.log; echo "FAIL integration_trial: no parent"; exit 1; }
	@grep '^integration parent' $(INTEGRATION_LEVEL_DIR)/parent.log
	@$(call integration_route,$(INTEGRATION_LEVEL_DIR)/parent,$(VIEWS_LEF),$(INTEGRATION_ROUTE_ITERATIONS),0) || \
	  { grep 'ERROR\|Error' $(INTEGRATION_LEVEL_DIR)/parent.log | head -5; echo "FAIL integration_trial: the parent did not route"; exit 1; }
	@grep -E '^integration route|^Total  |DRT-0199|^Total wire length =' $(INTEGRATION_LEVEL_DIR)/parent.log | awk '!seen[$$0]++'
	@sed 's/^/check_placement: /' $(INTEGRATION_LEVEL_DIR)/parent/check_placement_written.log \
	  $(INTEGRATION_LEVEL_DIR)/parent/check_placement.log; \
	  grep '^integration placement' $(INTEGRATION_LEVEL_DIR)/parent.log && \
	  grep -q '^integration placement: .* reported no fault$$' $(INTEGRATION_LEVEL_DIR)/parent.log || \
	  { echo "FAIL integration_trial: check_placement did not pass the parent"; exit 1; }
	@$(call integration_check,$(INTEGRATION_LEVEL_DIR)/parent,$(VIEWS_LEF)); status=$$?; \
	  grep '^check_integration\|^PASS\|^FAIL' $(INTEGRATION_LEVEL_DIR)/parent.log; exit $$status
	@$(call integration_timing,$(INTEGRATION_LEVEL_DIR)/timing.log,); status=$$?; \
	  grep -v '^Startup\|^$$' $(INTEGRATION_LEVEL_DIR)/timing.log | tail -12; exit $$status
	@echo "integration trial: $(LEVEL) fault over_budget, every wire delay budget scaled by $(INTEGRATION_BUDGET_SCALE)"
	@if $(call integration_timing,$(INTEGRATION_LEVEL_DIR)/over_budget.log,TRIAL_BUDGET_SCALE=$(INTEGRATION_BUDGET_SCALE) \
	  TRIAL_REPORT=$(abspath $(INTEGRATION_LEVEL_DIR))/over_budget.rpt); then \
	  echo "FAIL integration_trial: the wire delay passed the budgets scaled by $(INTEGRATION_BUDGET_SCALE)"; exit 1; fi
	@grep -E '^integration timing: over budget|^FAIL' $(INTEGRATION_LEVEL_DIR)/over_budget.log
	@grep -q '^integration timing: over budget: lanes and marker worst wire' $(INTEGRATION_LEVEL_DIR)/over_budget.log || \
	  { echo "FAIL integration_trial: the wire delay failed the scaled budgets without naming the lanes"; exit 1; }
	@TRIAL_DIR=$(abspath $(INTEGRATION_LEVEL_DIR)/parent) TRIAL_DESIGN=$(LEVEL) TRIAL_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  TRIAL_BLOCK_LEF=$(abspath $(VIEWS_LEF)) TRIAL_RESOLUTION=0.3 TRIAL_CORNER_REACH=5 \
	  TRIAL_PICTURE=$(abspath $(INTEGRATION_PICTURES))/integration$(INTEGRATION_PICTURE_TAG).png \
	  TRIAL_CORNER_PICTURE=$(abspath $(INTEGRATION_PICTURES))/integration_corner$(INTEGRATION_PICTURE_TAG).png \
	  $(PICTURE) scripts/integration_picture.tcl > $(INTEGRATION_LEVEL_DIR)/picture.log 2>&1 || \
	  { tail -3 $(INTEGRATION_LEVEL_DIR)/picture.log; echo "FAIL integration_trial: no picture"; exit 1; }
	@grep '^integration picture' $(INTEGRATION_LEVEL_DIR)/picture.log
	$(call integration_fault,reversed,$(VIEWS_LEF),--reverse-standin-pins,^check_integration: lane nets that cross another: [1-9])
	$(call integration_fault,overlap,$(VIEWS_LEF),--standin-overlap $(INTEGRATION_OVERLAP),^check_integration: stand-in overlaps of the block.s L: 1)
	@mkdir -p $(INTEGRATION_LEVEL_DIR)/walled_abstract && cp $(VIEWS_LEF) $(INTEGRATION_LEVEL_DIR)/walled_abstract/$(LEVEL).lef && \
	  $(PYTHON) tests/cases/faults/damage_views.py lef-supply-walled $(INTEGRATION_LEVEL_DIR)/walled_abstract/$(LEVEL).lef
	$(call integration_fault,walled,$(INTEGRATION_LEVEL_DIR)/walled_abstract/$(LEVEL).lef,,^check_integration: wires over an obstruction: [1-9])
	$(if $(filter $(INTEGRATION_LEVEL_DIR)/sliver_abstract/%,$(INTEGRATION_SLIVER_LEF)),@mkdir -p $(INTEGRATION_LEVEL_DIR)/sliver_abstract && \
	  cp $(VIEWS_LEF) $(INTEGRATION_LEVEL_DIR)/sliver_abstract/$(LEVEL).lef && \
	  $(PYTHON) tests/cases/faults/damage_views.py lef-supply-sliver $(INTEGRATION_LEVEL_DIR)/sliver_abstract/$(LEVEL).lef)
	$(call integration_fault,sliver,$(INTEGRATION_SLIVER_LEF),,^check_integration: supply pin shapes narrower than [0-9.]+ um.*: 1 of)
	@echo "PASS integration_trial: $(LEVEL) parent routed and checked, wire delay measured, four planted faults found"
else
.PHONY: $(addprefix integration-level-,$(LEVELS))
integration-trial:
	@$(MAKE) --no-print-directory -j $(words $(LEVELS)) -Orecurse $(addprefix integration-level-,$(LEVELS))

$(addprefix integration-level-,$(LEVELS)): integration-level-%:
	@$(MAKE) --no-print-directory -j1 LEVEL=$* integration-trial
endif
