# Mineral-TPF scan shift mode

# Core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# Register ring clock, at the shift rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode is scan_en high: every clock gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl

# Scan chains, 0 to 14 on clk and 15 on ring_clk
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Functional ports, at their functional budgets
set lane_inputs [get_ports {lane_valid* lane_data* lane_marker}]
set_input_delay {*}$core_outside -max 245 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 345 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# Resets
# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer: bound its wire to one functional core period.
set_max_delay -ignore_clock_latency 694.4 -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only the ring reset synchronizer: bound it to
# one functional ring period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# No chain crosses domains, and the functional crossings keep their bound of
# one functional core period, so that the layout meets it in either mode.
set_max_delay -ignore_clock_latency 694.4 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks run from separate tester channels and have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds for the paths into clk.
set_max_delay -ignore_clock_latency 694.4 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks run from separate tester channels and have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
