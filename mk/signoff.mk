# Sign-off runs and the CI sequence

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := $(BUILD)/signoff
# Output folders of the short runs, one set for each level
SIGNOFF_LEVEL_TAG := $(if $(filter tpf,$(LEVEL)),,-$(LEVEL))

.PHONY: ci ci-bench ci-early check-route check-layout signoff release signoff-timing lock-check

lock-check:
	$(SIGNOFF) lock

# lock, design, bench, coverage and mutants on the RTL
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-bench$(SIGNOFF_LEVEL_TAG)

# constraints and taps on the placed design
# A metal-only release places nothing of its own, so its patched layout,
# with the base release's placement, stands in.
EARLY_DEF ?= $(if $(ECO_BASE),$(BUILD)/$(LEVEL)/5_eco.def,$(BUILD)/$(LEVEL)/3_place.def)

ci-early: $(EARLY_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_OUT)/ci-early$(SIGNOFF_LEVEL_TAG)

# Routed layout that the layout check reads, and where it keeps its log
ROUTED_STAGE ?= 5_eco
ROUTED_DEF ?= $(BUILD)/$(LEVEL)/$(ROUTED_STAGE).def
ROUTED_LOG ?= $(CHECKS_DIR)/layout/$(basename $(notdir $(ROUTED_DEF))).log
ROUTED_MACRO_STEP = $(call checks_setting,$$macro_y_step)
ROUTED_CORE_MARGIN = $(call checks_setting,$$core_margin)

# slack at every corner and router violations of the routed design after
# the change order, then its nets, macros and supply pins
check-route: eco
	$(PYTHON) scripts/check_flow.py --figures $(BUILD)/$(LEVEL)/reports/$(ROUTED_STAGE).figures \
	  --drc $(BUILD)/$(LEVEL)/reports/$(ROUTED_STAGE)_drc.rpt --pending signoff/pending
	@$(MAKE) --no-print-directory check-layout

# nets, macros and supply pins of a routed layout
check-layout:
	@mkdir -p $(dir $(ROUTED_LOG))
	@echo "check_layout: $(ROUTED_DEF), log in $(ROUTED_LOG)"
	@( openroad -python -no_init -exit -threads 1 scripts/check_layout.py $(ROUTED_DEF) \
	  $(addprefix --lef ,$(CHECKS_LEFS)) --macro-step '$(ROUTED_MACRO_STEP)' --core-margin '$(ROUTED_CORE_MARGIN)'; \
	  echo $$? > $(ROUTED_LOG).rc ) 2>&1 | tee $(ROUTED_LOG) | grep --line-buffered '^check_layout\|^PASS\|^FAIL\|ERROR'
	@test "$$(cat $(ROUTED_LOG).rc)" = 0 && grep -q '^PASS check_layout' $(ROUTED_LOG) || \
	  { grep -q '^FAIL check_layout' $(ROUTED_LOG) || { tail -5 $(ROUTED_LOG); echo "FAIL check_layout: stopped without a verdict"; }; exit 1; }

# CI of one level
CI_LEVEL := ci-bench bench-probes check-route equivalence ci-early check-floorplan check-spares integration-trial

# Without LEVEL on the command line, ci, signoff and release take every
# level: CI runs the levels side by side on their own cores, and sign-off
# runs one level after the other, since each run alone takes most of the
# memory.
ifeq ($(origin LEVEL),command line)
ci: cases-check $(CI_LEVEL)
else
.PHONY: $(addprefix ci-level-,$(LEVELS))
ci: cases-check
	@$(MAKE) --no-print-directory -j $(words $(LEVELS)) -Orecurse $(addprefix ci-level-,$(LEVELS))

$(addprefix ci-level-,$(LEVELS)): ci-level-%:
	@echo "ci: level $*"
	@$(MAKE) --no-print-directory -j1 LEVEL=$* $(CI_LEVEL)
endif

# the whole sign-off and the project's own checks, outside CI
# SIGNOFF_FLAGS may add --record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
# The release run of tpf keeps its folder name of the earlier releases
RELEASE_OUT := $(if $(filter tpf,$(LEVEL)),release,release-$(LEVEL))
ifeq ($(origin LEVEL),command line)
signoff: finish views $(RELEASE_BASE_LAYOUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL)
	$(MAKE) --no-print-directory checks

# the release bars on the same build, where nothing may be open
release: finish views $(RELEASE_BASE_LAYOUT)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/$(RELEASE_OUT)
else
.PHONY: layouts $(addprefix layout-,$(LEVELS))
layouts: $(addprefix layout-,$(LEVELS))

# Build both layouts and their views side by side first
$(addprefix layout-,$(LEVELS)): layout-%:
	@$(MAKE) --no-print-directory -j1 LEVEL=$* finish views $(if $(filter tpf,$*),$(RELEASE_BASE_LAYOUT))

signoff release:
	@$(MAKE) --no-print-directory -j $(words $(LEVELS)) layouts
	@failed=""; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level $@ || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "$@: failed at$$failed"; exit 1; fi; echo "$@: every level passed"
endif

# timing and electrical checks alone, between layouts
signoff-timing: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SIGNOFF_OUT)/timing$(SIGNOFF_LEVEL_TAG)
