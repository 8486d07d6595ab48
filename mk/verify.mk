# Reference model, cases and testbench

VERIFY_BUILD := $(BUILD)/verify
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra
MODEL_SOURCES := model/tpf_model.c model/tpf_model.h

# The six-lane derivative's model and cases: its lane count and revision
# code, and a case folder of its own
MODEL6_DEFINES := -DTPF_LANES=6 -DTPF_REVISION=0x111
CASES6_DIR := tests/cases/tpf6

# The cases follow the core clock's period, each design's first clock. A
# CASES_PERIOD given to make sets both, unless CASES6_PERIOD is given too.
design_period = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
CASES6_PERIOD := $(if $(filter command line,$(origin CASES_PERIOD)),$(CASES_PERIOD),$(call design_period,designs/tpf6.json))
CASES_PERIOD := $(call design_period,design.json)

.PHONY: cases cases-check model-check

# build the model, once for each lane count
$(VERIFY_BUILD)/tpf_cases: model/tpf_cases.c $(MODEL_SOURCES)
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_cases.c model/tpf_model.c -lm

$(VERIFY_BUILD)/tpf6_cases: model/tpf_cases.c $(MODEL_SOURCES)
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL6_DEFINES) -o $@ model/tpf_cases.c model/tpf_model.c -lm

$(VERIFY_BUILD)/tpf_model_check: model/tpf_model_check.c $(MODEL_SOURCES)
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_model_check.c model/tpf_model.c

$(VERIFY_BUILD)/tpf6_model_check: model/tpf_model_check.c $(MODEL_SOURCES)
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) $(MODEL6_DEFINES) -o $@ model/tpf_model_check.c model/tpf_model.c

# regenerate the stimulus and expected output of both designs
cases: $(VERIFY_BUILD)/tpf_cases $(VERIFY_BUILD)/tpf6_cases
	$(VERIFY_BUILD)/tpf_cases tests/cases $(CASES_PERIOD)
	mkdir -p $(CASES6_DIR)
	$(VERIFY_BUILD)/tpf6_cases $(CASES6_DIR) $(CASES6_PERIOD)

# The committed cases, the revision codes among them, are what the model
# gives now: each file that make cases writes is regenerated into the build
# folder and compared, and a case file that it no longer writes fails too.
# Files of the six-lane folder are named with their folder.
# compare_cases: generator, committed folder, period, prefix of the names,
# folder of the regenerated files
define compare_cases
rm -rf $(5) && mkdir -p $(5); \
if ! $(VERIFY_BUILD)/$(1) $(5) $(3) > $(5).log 2>&1; then \
  tail -3 $(5).log; echo "FAIL cases_check: the generator stopped ($(1))"; failed=1; \
elif [ -z "$$(ls $(5))" ]; then \
  echo "FAIL cases_check: no case written ($(1))"; failed=1; \
else \
  differ=""; for f in $$(ls $(5)); do cmp -s $(5)/$$f $(2)/$$f || differ="$$differ $(4)$$f"; done; \
  stale=""; for f in $$(cd $(2) 2>/dev/null && ls *.hex); do test -e $(5)/$$f || stale="$$stale $(4)$$f"; done; \
  if [ -n "$$differ$$stale" ]; then \
    echo "FAIL cases_check: differ from the model:$${differ:- none}; not written by it:$${stale:- none} (make cases)"; failed=1; \
  else \
    echo "PASS cases_check: $$(ls $(5) | wc -l) case files in $(2) equal the model's, revision code $$(tail -1 $(2)/revision.hex)"; \
  fi; \
fi
endef

cases-check: $(VERIFY_BUILD)/tpf_cases $(VERIFY_BUILD)/tpf6_cases
	@failed=0; \
	$(call compare_cases,tpf_cases,tests/cases,$(CASES_PERIOD),,$(VERIFY_BUILD)/cases); \
	$(call compare_cases,tpf6_cases,$(CASES6_DIR),$(CASES6_PERIOD),tpf6/,$(VERIFY_BUILD)/cases6); \
	exit $$failed

# the model's own tests at both lane counts
model-check: $(VERIFY_BUILD)/tpf_model_check $(VERIFY_BUILD)/tpf6_model_check
	$(VERIFY_BUILD)/tpf_model_check
	$(VERIFY_BUILD)/tpf6_model_check
