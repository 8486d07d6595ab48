# Synthesis, floorplan and placement

RESULTS := $(BUILD)/$(LEVEL)
REPORTS := $(RESULTS)/reports
THREADS ?= 8
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/tpf_func.sdc
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOW_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) THREADS=$(THREADS) FLOW_SETTINGS=$(SETTINGS)

# Rewrite the stamp $@ only when the hash of the files $(1) and the words $(2)
# changes, so that a stage reruns only when its inputs' content does.
define stamp
	@mkdir -p $(@D)
	@hash=$$( { echo '$(strip $(2))'; cat $(1); } | sha256sum | cut -c1-64); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: synth floorplan place flow place-picture floorplan-picture FORCE
FORCE:

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
flow: place

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(SETTINGS)

$(RESULTS)/1_synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) $(THREADS))

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.stamp
	@mkdir -p $(REPORTS)
	rm -rf $(RESULTS)/1_synth_stages
	FLOW_SETTINGS=$(SETTINGS) $(SYNTHESIZE) $@.tmp $(RESULTS)/1_synth_stages $(FUNC_SDC) $(RTL_FILES) > $(REPORTS)/1_synth.log 2>&1 \
	  || { tail -20 $(REPORTS)/1_synth.log; exit 1; }
	mv $@.tmp $@
	@grep -E "FLOW-040|FLOW-042" $(REPORTS)/1_synth.log || true

# Floorplan: figures and pins from the netlist, then the layout
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.v $(FUNC_SDC) flow/settings.tcl $(SETTINGS) $(TOP_RTL) flow/floorplan.py flow/pins.py \
  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(RESULTS)/2_floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(RESULTS)/2_floorplan.stamp
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_synth.v \
	  --lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef --macro fakeregfile_64x64 \
	  --settings $(SETTINGS) --rtl $(TOP_RTL) --level $(LEVEL) \
	  --json $(RESULTS)/2_floorplan_plan.json --tcl $(RESULTS)/2_floorplan_plan.tcl
	$(PYTHON) flow/pins.py --netlist $(RESULTS)/1_synth.v --plan $(RESULTS)/2_floorplan_plan.json \
	  --settings $(SETTINGS) --level $(LEVEL) --tcl $(RESULTS)/2_floorplan_pins.tcl
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(REPORTS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(REPORTS)/2_floorplan.log; exit 1; }
	@grep -E "scan swap|ERROR" $(REPORTS)/2_floorplan.log || true

# Placement, with the scan chains stitched after a first global placement
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(FUNC_SDC) flow/settings.tcl $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
  tools/flow_hooks.tcl

$(RESULTS)/3_place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def &: $(RESULTS)/3_place.stamp
	@mkdir -p $(REPORTS)
	$(FLOW_ENV) $(LAYOUT) flow/place.tcl > $(REPORTS)/3_place.log 2>&1 \
	  || { tail -20 $(REPORTS)/3_place.log; exit 1; }
	@grep -E "^place:|worst slack|^tns|scan stitch: [0-9]" $(REPORTS)/3_place.log || true

# Pictures of the placed layout: a detailed one for review, and the small
# one that the repository keeps
place-picture: $(REPORTS)/3_place.png

$(REPORTS)/3_place.png: $(RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.1 FLOW_SETTINGS=$(SETTINGS) $(PICTURE) flow/image.tcl > $(REPORTS)/3_place_picture.log 2>&1

floorplan-picture: $(RESULTS)/3_place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(FLOORPLAN_PICTURE) IMAGE_RESOLUTION=0.3 FLOW_SETTINGS=$(SETTINGS) $(PICTURE) flow/image.tcl > $(REPORTS)/floorplan_picture.log 2>&1
