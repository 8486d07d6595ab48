# Final database

source $::env(FLOW_DIR)/open.tcl

# Check the routed layout
check_placement
drt::check_drc -output_file $::env(REPORT_DIR)/6_final_drc.rpt
set figures [cell_figures]
stage_note "cells [dict get $figures cells] taps [dict get $figures taps] fill [dict get $figures fill]"
if {[dict get $figures taps] == 0 || [dict get $figures fill] == 0} {
  error "the final layout has lost its taps or fill"
}

# Write the database, layout and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
stage_note "wrote $build/6_final.odb"

# Time the extracted layout, each corner from the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $build/6_final.spef
}
report_stage 6_final
report_clocks 6_final
report_paths 6_final
