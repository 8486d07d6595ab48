# Trial change order in metal only, on a copy of the tree

TRIAL_DIR ?= $(BUILD)/trial
TRIAL_PATCH ?= tests/eco_trial/trial.patch
TRIAL_JOBS ?= 8
TRIAL_CHECKS ?= logic,timing,routing,frozen

.PHONY: eco-trial

# Copy the tree's files, apply the trial change, synthesize it, patch the
# finished layout in metal only and judge the result against its start
# The copy takes tracked and untracked files alike, so that a clean clone
# and a working tree give the same run. The finished layout is read, never
# remade here: a make call with other cores would see a changed stage.
eco-trial:
	@test -f $(BUILD)/$(LEVEL)/6_final.odb -a -f $(BUILD)/$(LEVEL)/6_final.def || \
	  { echo "FAIL eco_trial: no finished layout in $(BUILD)/$(LEVEL): run make finish first"; exit 1; }
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/tree $(TRIAL_DIR)/build
	@git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(TRIAL_DIR)/tree
	@echo "eco trial: applying $(TRIAL_PATCH)"
	@patch -d $(TRIAL_DIR)/tree -p1 --no-backup-if-mismatch < $(TRIAL_PATCH)
	@# Judge the copy as a change in metal only, whatever kind this release is
	@sed -i 's/^set eco_metal_only 0$$/set eco_metal_only 1/' $(TRIAL_DIR)/tree/flow/settings.tcl
	@grep -q '^keep = \[.*"base_layers"' $(TRIAL_DIR)/tree/signoff/tpf.toml || \
	  sed -i 's/^keep = \[/keep = ["base_layers", /' $(TRIAL_DIR)/tree/signoff/tpf.toml
	@grep -q '^set eco_metal_only 1$$' $(TRIAL_DIR)/tree/flow/settings.tcl && \
	  grep -q '^keep = \[.*"base_layers"' $(TRIAL_DIR)/tree/signoff/tpf.toml || \
	  { echo "FAIL eco_trial: the copy could not be set to a metal-only change"; exit 1; }
	@base=$$(realpath $(BUILD)); trial=$$(realpath $(TRIAL_DIR)); start=$$(date +%s); \
	echo "eco trial: synthesizing the changed RTL"; \
	$(MAKE) --no-print-directory -C $$trial/tree synth BUILD=$$trial/build > $$trial/synth.log 2>&1 || \
	  { tail -20 $$trial/synth.log; echo "FAIL eco_trial: synthesis"; exit 1; }; \
	echo "eco trial: patching $$base/$(LEVEL)/6_final.def"; \
	$(MAKE) --no-print-directory -C $$trial/tree eco-patch eco finish BUILD=$$trial/build ECO_BASE=$$base \
	  ECO_NETLIST=$$trial/build/$(LEVEL)/1_synth.v BACKEND_PICTURE=$$trial/layout.png > $$trial/flow.log 2>&1 || \
	  { tail -20 $$trial/flow.log; echo "FAIL eco_trial: change order"; exit 1; }; \
	grep -h '^eco patch\|^stage:.*\(metal-only\|applying\|change scripts\)' $$trial/flow.log; \
	echo "eco trial: patch and layout in $$(( $$(date +%s) - start )) s, report $$trial/build/$(LEVEL)/eco/patch.rpt"; \
	status=0; cd $$trial/tree && $(SIGNOFF) run signoff/tpf.toml -D build=$$trial/build -D start=$$base/$(LEVEL)/6_final.def \
	  --only $(TRIAL_CHECKS) -j $(TRIAL_JOBS) --out $$trial/signoff || status=1; \
	echo "eco trial: scan chains and scan flush of the patched layout"; \
	floorplan=$$(ls $$base/$(LEVEL)/2_floorplan.def $$base/base/build/$(LEVEL)/2_floorplan.def 2>/dev/null | head -1); \
	if [ -z "$$floorplan" ]; then echo "FAIL eco_trial: no floorplan DEF under $$base for the scan check"; status=1; \
	else $(MAKE) --no-print-directory -C $$trial/tree check-floorplan BUILD=$$trial/build ECO_BASE=$$base \
	  CHECKS_FLOORPLAN=$$floorplan > $$trial/scan.log 2>&1 || status=1; fi; \
	grep -h 'scan flops on no chain\|^PASS\|^FAIL' $$trial/scan.log; \
	$(MAKE) --no-print-directory -C $$trial/tree scan-flush BUILD=$$trial/build ECO_BASE=$$base > $$trial/flush.log 2>&1 || status=1; \
	grep -h '^scan flush' $$trial/flush.log | tail -3; \
	exit $$status
