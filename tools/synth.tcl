# Synthesis of tpf with gatesyn
#
# Run from the repository root as
#   gatesyn tools/synth.tcl NETLIST STAGES SDC SOURCES..
# Libraries, cells kept out and the thread count come from flow/settings.tcl.

source flow/settings.tcl
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

set_thread_count $synth_threads

# Read the libraries, the macro last
read_liberty -dont_use $dont_use_cells $slow_libs

# Keep every register under its RTL name and polarity, so that sign-off's
# register-by-register check of the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the design
read_rtl -top tpf {*}$sources
link_design tpf

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build, with the inner stages for the equivalence check
synthesize -stages $stages

report_results
report_cell_usage
write_netlist $netlist
