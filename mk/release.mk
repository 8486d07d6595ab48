# Base layout of a release

# Every release after 1.0 is built against the finished layout of the
# release before it, which make builds again from that release's commit, in
# a tree and build folder of their own, so that its stages never see this
# tree's files. A metal-only release (RELEASE_KIND = metal) patches that
# layout. An all-layer release (all) places and routes this tree's RTL anew
# and keeps the base layout's pins, their order and the outline, which
# sign-off judges against it. Empty RELEASE_BASE_COMMIT builds no base.
RELEASE_BASE_COMMIT ?= 3410fc7
RELEASE_KIND ?= all
RELEASE_BASE_DIR ?= $(BUILD)/base

ifneq ($(filter-out metal all,$(RELEASE_KIND)),)
$(error RELEASE_KIND is metal or all, not '$(RELEASE_KIND)')
endif

ifneq ($(RELEASE_BASE_COMMIT),)
ifeq ($(RELEASE_KIND),metal)
ECO_BASE ?= $(RELEASE_BASE_DIR)/build
ECO_NETLIST ?= $(BUILD)/$(LEVEL)/1_synth.v
endif
RELEASE_BASE_LAYOUT := $(addprefix $(RELEASE_BASE_DIR)/build/$(LEVEL)/6_final,.odb .def .spef .gds)

.PHONY: release-base

release-base: $(RELEASE_BASE_LAYOUT)

# Extract the base release's files once for each commit
$(RELEASE_BASE_DIR)/tree.commit: backend-force
	@mkdir -p $(@D)
	@git cat-file -e $(RELEASE_BASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "FAIL release_base: commit $(RELEASE_BASE_COMMIT) is not in this clone, so its layout cannot be built"; exit 1; }
	@echo "$$(git rev-parse $(RELEASE_BASE_COMMIT)^{commit})" > $@.new
	@if cmp -s $@.new $@ && test -f $(RELEASE_BASE_DIR)/tree/Makefile; then rm -f $@.new; else \
	  echo "release base: extracting commit $(RELEASE_BASE_COMMIT) into $(RELEASE_BASE_DIR)/tree"; \
	  rm -rf $(RELEASE_BASE_DIR)/tree && mkdir -p $(RELEASE_BASE_DIR)/tree && \
	  git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE_DIR)/tree && mv -f $@.new $@; fi

# Build the base release's finished layout with its own make files
# The command line of this make is kept from the inner one, whose variables
# would otherwise follow this tree's. The extracted tree has no repository of
# its own, so a base that is itself built on an older release's layout reads
# that release's files from this clone's.
RELEASE_GIT_DIR := $(abspath $(shell git rev-parse --git-common-dir 2>/dev/null))

$(RELEASE_BASE_LAYOUT) &: $(RELEASE_BASE_DIR)/tree.commit
	@echo "release base: building the layout of commit $(RELEASE_BASE_COMMIT) in $(RELEASE_BASE_DIR)/build"
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(RELEASE_GIT_DIR) $(MAKE) --no-print-directory -C $(RELEASE_BASE_DIR)/tree finish \
	  LEVEL=$(LEVEL) BUILD=$(abspath $(RELEASE_BASE_DIR))/build PIN_CPUS=$(PIN_CPUS) > $(RELEASE_BASE_DIR)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_BASE_DIR)/build.log; echo "FAIL release_base: the base layout did not build"; exit 1; }
	@grep -h '^backend: \|^stage: .* wrote' $(RELEASE_BASE_DIR)/build.log | tail -3
	@sha256sum $(RELEASE_BASE_DIR)/build/$(LEVEL)/6_final.def

# Compare the abstract and the pin order with the base release's own views
# The abstract blocks the whole L on every layer under the supply straps, so
# an all-layer release that keeps the pins and outline keeps the same file,
# but for the open layers, which the base release's view step still blocked.
.PHONY: compare-base-views
RELEASE_BASE_VIEWS ?= pin_order.csv

compare-base-views: $(RELEASE_BASE_LAYOUT) $(BUILD)/$(LEVEL)/views/$(LEVEL).lef $(BUILD)/$(LEVEL)/views/pin_order.csv
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(RELEASE_GIT_DIR) $(MAKE) --no-print-directory -C $(RELEASE_BASE_DIR)/tree views \
	  LEVEL=$(LEVEL) BUILD=$(abspath $(RELEASE_BASE_DIR))/build PIN_CPUS=$(PIN_CPUS) > $(RELEASE_BASE_DIR)/views.log 2>&1 || \
	  { tail -20 $(RELEASE_BASE_DIR)/views.log; echo "FAIL compare_base_views: the base views did not build"; exit 1; }
	@status=0; for file in $(RELEASE_BASE_VIEWS); do \
	  if cmp -s $(RELEASE_BASE_DIR)/build/$(LEVEL)/views/$$file $(BUILD)/$(LEVEL)/views/$$file; then \
	    echo "compare base views: $$file is the base release's, $$(sha256sum < $(BUILD)/$(LEVEL)/views/$$file | cut -c1-16)"; \
	  else echo "compare base views: $$file differs from the base release's"; status=1; fi; \
	done; \
	$(PYTHON) scripts/compare_abstracts.py $(RELEASE_BASE_DIR)/build/$(LEVEL)/views/$(LEVEL).lef \
	  $(BUILD)/$(LEVEL)/views/$(LEVEL).lef --open-layers $(RELEASE_OPEN_LAYERS) \
	  $(addprefix --changed-shape ,$(RELEASE_CHANGED_SHAPES)) || status=1; \
	if [ $$status = 0 ]; then echo "PASS compare_base_views"; else echo "FAIL compare_base_views"; exit 1; fi
endif

# Rebuild check of a released 12-lane layout, for a tree that must leave it
# as it was: the release's commit is built in a tree of its own, and this
# tree's final DEF, netlist and pin order must equal its files byte for
# byte, and the GDS, whose header carries the time of the run, layer by
# layer. The abstract must equal the release's but for the obstructions on
# the layers that the view step now leaves open over the supply straps.
# Release 1.4 changes the 12-lane layout, so this tree differs from the
# default 3410fc7 by design; a later tree that keeps 1.4 gives its commit
# as RELEASE_SAME_COMMIT.
.PHONY: compare-release
RELEASE_SAME_COMMIT ?= 3410fc7
RELEASE_SAME_DIR ?= $(BUILD)/released
RELEASE_SAME_FILES ?= 6_final.def 6_final.v views/pin_order.csv
RELEASE_OPEN_LAYERS ?= M9 Pad

compare-release: finish views
	@git cat-file -e $(RELEASE_SAME_COMMIT)^{commit} 2>/dev/null || \
	  { echo "FAIL compare_release: commit $(RELEASE_SAME_COMMIT) is not in this clone"; exit 1; }
	@echo "compare release: building commit $(RELEASE_SAME_COMMIT) in $(RELEASE_SAME_DIR)"
	@rm -rf $(RELEASE_SAME_DIR) && mkdir -p $(RELEASE_SAME_DIR)/tree && \
	  git archive $(RELEASE_SAME_COMMIT) | tar -x -C $(RELEASE_SAME_DIR)/tree
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(RELEASE_GIT_DIR) $(MAKE) --no-print-directory -C $(RELEASE_SAME_DIR)/tree \
	  finish views BUILD=$(abspath $(RELEASE_SAME_DIR))/build PIN_CPUS=$(PIN_CPUS) > $(RELEASE_SAME_DIR)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_SAME_DIR)/build.log; echo "FAIL compare_release: the released layout did not build"; exit 1; }
	@status=0; for file in $(RELEASE_SAME_FILES); do \
	  if cmp -s $(RELEASE_SAME_DIR)/build/$(LEVEL)/$$file $(BUILD)/$(LEVEL)/$$file; then \
	    echo "compare release: $$file is the release's, sha256 $$(sha256sum < $(BUILD)/$(LEVEL)/$$file | cut -c1-16)"; \
	  else echo "compare release: $$file differs from the release's"; status=1; fi; \
	done; \
	$(PYTHON) scripts/compare_abstracts.py $(RELEASE_SAME_DIR)/build/$(LEVEL)/views/$(LEVEL).lef \
	  $(BUILD)/$(LEVEL)/views/$(LEVEL).lef --open-layers $(RELEASE_OPEN_LAYERS) || status=1; \
	$(PYTHON) scripts/check_masks.py $(RELEASE_SAME_DIR)/build/$(LEVEL)/6_final.gds $(BUILD)/$(LEVEL)/6_final.gds \
	  --platform $(FLOW_HOME)/platforms/asap7 --out $(RELEASE_SAME_DIR)/masks --threads 4 > $(RELEASE_SAME_DIR)/masks.log 2>&1; \
	if grep -q '^PASS check_masks: no layer differs' $(RELEASE_SAME_DIR)/masks.log; then \
	  echo "compare release: 6_final.gds equals the release's on every layer"; \
	else tail -3 $(RELEASE_SAME_DIR)/masks.log; echo "compare release: 6_final.gds differs from the release's"; status=1; fi; \
	if [ $$status = 0 ]; then echo "PASS compare_release: commit $(RELEASE_SAME_COMMIT)"; else echo "FAIL compare_release"; exit 1; fi
