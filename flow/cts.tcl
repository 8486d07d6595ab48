# Clock tree

source $::env(FLOW_DIR)/open.tcl

# Keep the macros on the clock nets
# The tree builder balances the macros' clock pins with the registers. Taking
# them off before the tree and hanging them on its leaves afterwards, each with
# a buffer matched to its input registers, loaded the tree's middle levels:
# on the placed block the registers' spread at SS grew from 23 to 35 ps, port
# registers from 8 to 21 ps off the mean, and the hold misses at FF before
# repair from -14 to -27 ns in total. Straight onto the nearest leaves it was worse again.

# Buffer the ports
# Sign-off wants a buffer at every port that switches, and synthesis left
# some inputs on gates and some outputs on complex cells.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Build the trees
# Port registers must sit within 30 ps of the mean arrival and clock pins
# within 60 ps of slew at TT, so both limits are set below that at SS.
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set tree_skew 30
set tree_slew 55
stage_note "building the clock trees"
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffer \
  -max_skew $tree_skew \
  -max_slew $tree_slew
stage_hook after_tree

# Time the built tree with port budgets against its mean arrival
set ::clock_tree_built 1
read_constraints
stage_hook after_sdc
estimate_parasitics -placement
report_clocks 4_cts_tree
report_stage 4_cts_tree

# Repair limits, setup and hold
# The second setup repair mends, with LVT cells alone, what the return of
# SLVT cells to LVT cost. Hold is repaired with LVT cells too, which are slower
# and spare the budget. It gets a margin because the block's hold reads a few
# picoseconds worse in flat timing at the top than alone.
set setup_margin 5
set hold_margin 10
stage_note "repairing"
repair_design
limit_slvt
repair_timing -setup -setup_margin $setup_margin
recover_slvt
set_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Rebuild the scan-enable tree, which the repairs grew into chains
source $::env(FLOW_DIR)/scan_tree.tcl
stage_note "building the scan-enable tree"
scan_tree_rebuild 32 8 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
detailed_placement
check_placement

# Save the stage
estimate_parasitics -placement
report_clocks 4_cts
report_stage 4_cts
report_paths 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
stage_note "wrote $build/4_cts.odb"
