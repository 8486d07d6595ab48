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
# Its setup and hold times grow by the same share, 50 ps to 55 ps.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Scan chains, the last on ring_clk and the others on clk
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Scan inputs
# The tester changes scan_in 4.5 to 5.5 ns after the rising edge of the
# chain's clock at its port, so the first flop's hold is met by half a period
# and needs no delay cells.
set_input_delay -clock clk -max 5500 $core_scan_in
set_input_delay -clock clk -min 4500 $core_scan_in
set_input_delay -clock ring_clk -max 5500 $ring_scan_in
set_input_delay -clock ring_clk -min 4500 $ring_scan_in

# Scan outputs
# The tester strobes scan_out 8.5 to 9.5 ns after the rising edge that
# launched it: valid 1.5 ns before the next edge, held until 0.5 ns before it.
set_output_delay -clock clk -max 1500 $core_scan_out
set_output_delay -clock clk -min 500 $core_scan_out
set_output_delay -clock ring_clk -max 1500 $ring_scan_out
set_output_delay -clock ring_clk -min 500 $ring_scan_out

# Functional ports
# The tester holds the functional inputs while it shifts, and their budgets
# are the functional mode's: bound their wires to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {lane_valid* lane_data* lane_marker ring_in*}]
# With no budget they have no hold relation to a clock.
set_false_path -hold -from [get_ports {lane_valid* lane_data* lane_marker ring_in*}]
# The same bound holds for the functional outputs.
set_max_delay -ignore_clock_latency 10000 -to [get_ports {out_* ring_out*}]
# With no budget they have no hold relation to a clock.
set_false_path -hold -to [get_ports {out_* ring_out*}]

# Resets
# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer: bound its wire to one functional core period.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only the first stages of its two synchronizers,
# one in each domain: bound its wires to one functional core period.
set_max_delay -ignore_clock_latency 625.0 -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# No chain crosses domains, and the functional crossings keep their bound of
# one functional core period, so that the layout meets it in either mode.
set_max_delay -ignore_clock_latency 625.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks run from separate tester channels and have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds for the paths into clk.
set_max_delay -ignore_clock_latency 625.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks run from separate tester channels and have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
