# Simulator and equivalence checker of the project checks

# Gate-level scan flush: the netlist starts from X with the kit's cell models
CHECKS_GATE_SIM ?= poppy sim -nospecify --threads 4 --seed 1 --top {top} -f {files}

# Four-state reset check of the RTL
CHECKS_RESET_SIM ?= poppy sim -f tools/poppy_reset.f

# Equivalence check, called by the checks target
CHECKS_EQUIVALENCE ?= equivalence
include tools/eqcheck.mk

# Testbench with its probes bound into the RTL
CHECKS_PROBE_SIM ?= poppy sim --seed 1 --threads 2 --top tpf_tb

# The simulator's option that defines a macro, for the benches' file lists
CHECKS_SIM_DEFINE ?= +define+
