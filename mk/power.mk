# Power by cause: the sign-off power check on the final layout, the
# register-file port duty of the workload, and their tables

POWER_DIR ?= $(CHECKS_DIR)/power
# tpf keeps the folder of the earlier releases
POWER_RUN ?= $(SIGNOFF_OUT)/power$(if $(filter-out tpf,$(LEVEL)),-$(LEVEL))
POWER_JOBS ?= 8
POWER_LIMITS ?= signoff/$(LEVEL).limits.toml
# Summary of the release before, for the table by cause beside it: for the
# six-lane derivative, release 1.3 of the 12-lane block
POWER_BEFORE ?= $(if $(filter tpf,$(LEVEL)),runs/power_1_2/summary.txt,runs/power_1_3/summary.txt)
POWER_LIBS ?= $(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_LVT_TT_nldm_2*.lib.gz) \
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_SLVT_TT_nldm_2*.lib.gz)) \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
  $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib \
  $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: port-duty power-run power-report

# The workload with a counter bound into each register-file wrapper
port-duty:
	@mkdir -p $(POWER_DIR)
	@$(checks_bench_files) --bench tb/tpf_tb_port_duty.sv > $(POWER_DIR)/files.f
	@$(PYTHON) scripts/kit_models.py --cells $(CHECKS_PLATFORM)/verilog/stdcell --flavour L --flavour SL \
	  --out $(POWER_DIR)/cells >> $(POWER_DIR)/files.f
	@$(CHECKS_PROBE_SIM) -f $(POWER_DIR)/files.f +test=workload +period_ns=$(PROBE_PERIOD) > $(POWER_DIR)/port_duty.log 2>&1; \
	code=$$?; count=$$(grep -c '^PORT_DUTY ' $(POWER_DIR)/port_duty.log); \
	if [ $$code = 0 ] && grep -qx 'BENCH PASS' $(POWER_DIR)/port_duty.log && [ "$$count" = $(CHECKS_MACROS) ]; then \
	  echo "PASS port_duty: $(CHECKS_MACROS) register files counted on the workload, log in $(POWER_DIR)/port_duty.log"; \
	else echo "FAIL port_duty: exit $$code, $$count register files counted, see $(POWER_DIR)/port_duty.log"; exit 1; fi

# The sign-off power check alone, in a folder of its own, on the layout of this build folder
power-run: finish
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only power -j $(POWER_JOBS) --out $(POWER_RUN)

# The tables of the power record, from a power run and the port duty
power-report: port-duty
	@test -f $(POWER_RUN)/report.json || { echo "FAIL power_by_cause: no power run in $(POWER_RUN) (make power-run)"; exit 1; }
	$(PYTHON) scripts/power_by_cause.py --run $(POWER_RUN) --netlist $(BUILD)/$(LEVEL)/6_final.v \
	  --top $(CHECKS_TOP) --prefix '$(CHECKS_CORE_PREFIX)' $(addprefix --lef ,$(CHECKS_LEFS)) $(addprefix --liberty ,$(POWER_LIBS)) \
	  --limits $(POWER_LIMITS) --duty $(POWER_DIR)/port_duty.log --out $(POWER_DIR) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE))
