# Reference model, cases and testbench

VERIFY_BUILD := $(BUILD)/verify
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra
# The cases follow the core clock's period, the design's first clock
CASES_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: cases cases-check model-check

# build the model
$(VERIFY_BUILD)/tpf_cases: model/tpf_cases.c model/tpf_model.c model/tpf_model.h
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_cases.c model/tpf_model.c -lm

$(VERIFY_BUILD)/tpf_model_check: model/tpf_model_check.c model/tpf_model.c model/tpf_model.h
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_model_check.c model/tpf_model.c

# regenerate the stimulus and expected output
cases: $(VERIFY_BUILD)/tpf_cases
	$(VERIFY_BUILD)/tpf_cases tests/cases $(CASES_PERIOD)

# The committed cases, the revision code among them, are what the model
# gives now: each file that make cases writes is regenerated into the build
# folder and compared, and a case file that it no longer writes fails too.
cases-check: $(VERIFY_BUILD)/tpf_cases
	@rm -rf $(VERIFY_BUILD)/cases && mkdir -p $(VERIFY_BUILD)/cases
	@$(VERIFY_BUILD)/tpf_cases $(VERIFY_BUILD)/cases $(CASES_PERIOD) > $(VERIFY_BUILD)/cases.log || \
	  { tail -3 $(VERIFY_BUILD)/cases.log; echo "FAIL cases_check: the generator stopped"; exit 1; }
	@test -n "$$(ls $(VERIFY_BUILD)/cases)" || { echo "FAIL cases_check: no case written"; exit 1; }; \
	differ=""; for f in $$(ls $(VERIFY_BUILD)/cases); do cmp -s $(VERIFY_BUILD)/cases/$$f tests/cases/$$f || differ="$$differ $$f"; done; \
	stale=""; for f in $$(cd tests/cases && ls *.hex); do test -e $(VERIFY_BUILD)/cases/$$f || stale="$$stale $$f"; done; \
	if [ -n "$$differ$$stale" ]; then echo "FAIL cases_check: differ from the model:$${differ:- none}; not written by it:$${stale:- none} (make cases)"; exit 1; fi; \
	echo "PASS cases_check: $$(ls $(VERIFY_BUILD)/cases | wc -l) case files equal the model's, revision code $$(tail -1 tests/cases/revision.hex)"

model-check: $(VERIFY_BUILD)/tpf_model_check
	$(VERIFY_BUILD)/tpf_model_check
