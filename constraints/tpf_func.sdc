# Mineral-TPF functional mode

# Core clock
create_clock -name clk -period 625.0 [get_ports clk]

# Register ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional mode, so the clock gates' test enables and
# the scan muxes are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Derates on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its delays carry twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
# Its setup and hold times grow by the same share, 50 ps to 55 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# Lanes and marker
set core_outside [at_mean_arrival clk]
set lane_inputs [get_ports {lane_valid* lane_data* lane_marker}]
set_input_delay {*}$core_outside -max 245 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# Cluster stream
set_output_delay {*}$core_outside -max 345 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Scan ports
# The scan ports carry nothing while scan_en is low, and the specification
# gives them no functional budget: bound their wires to one core period.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports scan_in*]
# With no budget they have no hold relation to a clock.
set_false_path -hold -from [get_ports scan_in*]
# The same bound holds from each chain's last flop to its scan output.
set_max_delay -ignore_clock_latency 625.0 -to [get_ports scan_out*]
# With no budget they have no hold relation to a clock.
set_false_path -hold -to [get_ports scan_out*]

# Resets
# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer: bound its wire to one core period.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only the first stages of its two synchronizers,
# one in each domain: bound its wires to one core period.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous, and every bit into ring_clk goes through a
# synchronizer or is held data qualified by one: bound each path to one core
# period so that the bits of a word arrive together.
set_max_delay -ignore_clock_latency 625.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds for the window words and handshake into clk.
set_max_delay -ignore_clock_latency 625.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
