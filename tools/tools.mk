# Tool commands

# Pin every run to one set of cores.
PIN_CPUS ?= 0-7
PINNED = taskset -c $(PIN_CPUS)

# Synthesis: SYNTHESIZE NETLIST STAGES SDC SOURCES..
SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl

# Floorplan and placement: LAYOUT SCRIPT, with the tool's own commands in hooks
LAYOUT = FLOW_HOOKS=tools/flow_hooks.tcl $(PINNED) laypnr -exit

# Pictures: PICTURE SCRIPT
PICTURE = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -exit -no_init

PYTHON = python3
