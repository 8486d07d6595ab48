# Engineering change order on the routed design

source $::env(FLOW_DIR)/open.tcl

# Apply the change scripts that the settings list, in order
# Each routes its own edits, as a metal-only or functional change must keep
# every untouched wire where the routed stage left it.
foreach change $eco_changes {
  stage_note "applying $change"
  source $change
}
stage_note "[llength $eco_changes] change scripts applied"

# Repair the last violations on the extracted routes, rerouting what changes
stage_note "repairing on the extracted routes"
stage_hook eco_repair

# Count the violations that the repair's routing left
set violations [router_violations $::env(REPORT_DIR)/5_eco_drc.rpt]

# Save the stage before extraction, which drops the router's patches
set figures [cell_figures]
stage_note "cells [dict get $figures cells] taps [dict get $figures taps] fill [dict get $figures fill]"
if {$violations > 0 || [dict get $figures fill] == 0} {
  write_db $build/5_eco_failed.odb
  write_def $build/5_eco_failed.def
  error "the change order left $violations violations"
}
write_db $build/5_eco.odb
write_def $build/5_eco.def
write_verilog $build/5_eco.v
stage_note "wrote $build/5_eco.odb"

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $build/5_eco.spef
}
report_stage 5_eco
report_clocks 5_eco
report_paths 5_eco
