# Placement of tpf

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

# Read the libraries and the floorplan
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_floorplan.odb
read_sdc constraints/tpf_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for the chain order, then stitch the chains
global_placement -density $place_density
source flow/scan_stitch.tcl

# Place for timing on the stitched netlist
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Repair slew, load and fanout; scan_en, which sits under case analysis, needs
# its buffer tree too, and the tool's hook asks for it
if {[info commands hook_repair_design] ne ""} {
  hook_repair_design
} else {
  repair_design
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $results/3_place.odb
write_def $results/3_place.def

# Report timing at SS with the derates and uncertainty of the constraints
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 400 -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Report the lane paths from the pins to the port registers, and on to the
# front ends beside the banks
report_checks -path_delay max -from [get_ports {lane_*}] -sort_by_slack -group_path_count 24 -format end \
  -digits 1 > $reports/3_place_lanes.rpt
report_checks -path_delay max -from [get_cells gen_lane*.port_*] -sort_by_slack -group_path_count 24 -format end \
  -digits 1 >> $reports/3_place_lanes.rpt

# Estimate congestion from a global route
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose
