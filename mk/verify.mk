# Reference model, cases and testbench

VERIFY_BUILD := $(BUILD)/verify
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra

.PHONY: cases model-check bench-build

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

# Build the testbench on the RTL for runs by hand. The sign-off command
# builds its own copy.
BENCH_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

bench-build:
	mkdir -p $(VERIFY_BUILD)/bench
	verilator --binary --timing -j 8 --top-module tpf_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(VERIFY_BUILD)/bench -o tpf_tb $(BENCH_FILES)
