# Engineering change order on the routed design

source $::env(FLOW_DIR)/open.tcl

# List every cell by master, place and orientation
# A metal-only change keeps these; a spare flop may take a register's name.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $places
}

if {$eco_metal_only} {
  set places_before [cell_places]
  stage_note "metal-only change order on [llength $places_before] cells"
}

# Apply the change scripts that the settings list, then the build folder's patch
# Each routes its own edits, as a metal-only or functional change must keep
# every untouched wire where the routed stage left it.
set changes $eco_changes
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  lappend changes $::env(ECO_PATCH)
}
foreach change $changes {
  stage_note "applying $change"
  source $change
}
stage_note "[llength $changes] change scripts applied"

if {$eco_metal_only} {
  # Stop on any cell that the changes added, removed, moved or resized
  set places_after [cell_places]
  set counts {}
  foreach place $places_before { dict incr counts $place 1 }
  foreach place $places_after { dict incr counts $place -1 }
  set differences [dict filter $counts script {place count} { expr {$count != 0} }]
  if {[dict size $differences]} {
    set first [lindex [dict keys $differences] 0]
    error "the metal-only change order added, removed, moved or resized cells: [dict size $differences] masters at places differ, for example $first"
  }
  stage_note "metal-only: all [llength $places_after] cells kept, so the last repair is skipped"
} else {
  # Repair the last violations on the extracted routes, rerouting what changes
  stage_note "repairing on the extracted routes"
  stage_hook eco_repair
}

# Count the violations that the routing left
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
