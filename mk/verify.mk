# Reference model, cases and testbench

VERIFY_BUILD := $(BUILD)/verify
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra

.PHONY: cases model-check

# build the model
$(VERIFY_BUILD)/tpf_cases: model/tpf_cases.c model/tpf_model.c model/tpf_model.h
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_cases.c model/tpf_model.c -lm

$(VERIFY_BUILD)/tpf_model_check: model/tpf_model_check.c model/tpf_model.c model/tpf_model.h
	mkdir -p $(VERIFY_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/tpf_model_check.c model/tpf_model.c

# regenerate the stimulus and expected output
cases: $(VERIFY_BUILD)/tpf_cases
	$(VERIFY_BUILD)/tpf_cases tests/cases

model-check: $(VERIFY_BUILD)/tpf_model_check
	$(VERIFY_BUILD)/tpf_model_check
