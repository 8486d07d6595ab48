# Sign-off runs and the CI sequence

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/tpf.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-bench ci-early check-route signoff signoff-timing lock-check

lock-check:
	$(SIGNOFF) lock

# lock, design, bench, coverage and mutants on the RTL
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench

# constraints and taps on the placed design
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/tpf/3_place.def --out $(SIGNOFF_OUT)/ci-early

# slack at every corner and router violations of the routed design
check-route: route
	$(PYTHON) scripts/check_flow.py --figures $(BUILD)/tpf/reports/5_route.figures \
	  --drc $(BUILD)/tpf/reports/5_route_drc_final.rpt --pending signoff/pending

ci: ci-bench check-route equivalence ci-early check-floorplan

# the whole sign-off and the project's own checks, outside CI
signoff: finish views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(LEVEL)
	$(MAKE) --no-print-directory checks

# timing and electrical checks alone, between layouts
signoff-timing: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/timing
