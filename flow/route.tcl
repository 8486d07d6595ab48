# Routing

source $::env(FLOW_DIR)/open.tcl

# Check that every macro pin lies on a track of its layer
# The router finds no access to a pin between tracks, and stops only after
# global routing and repair.
set block [ord::get_db_block]
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pins [[$iterm getMTerm] getMPins]
    if {![llength $pins]} continue
    set shape [lindex [[lindex $pins 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set grid [$block findTrackGrid $layer]
    lassign [$iterm getAvgXY] ok x y
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set at $y
    } else {
      set tracks [$grid getGridX]
      set at $x
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    if {($at - $first) % $pitch != 0} {
      lappend off_track [$inst getName]
    }
    break
  }
}
if {[llength $off_track]} {
  error "pins of [llength $off_track] macros lie between tracks, for example [lindex $off_track 0]: place the macros on the track grid"
}

# Route globally
# A quarter of each layer's capacity is held back, as in the kit's own flow.
# Heavier cuts on M2 and M3 left four times as many gcell edges over the cut
# capacity, though none over the real one.
set_global_routing_layer_adjustment M2-M7 0.25
stage_note "routing globally"
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the global routes, as after the tree
# The setup margin covers what detailed routes cost over global ones, about
# 10 ps on a trial of the floorplan.
set setup_margin 12
set hold_margin 10
stage_note "repairing on the global routes"
global_route -start_incremental
repair_design
limit_slvt
repair_timing -setup -setup_margin $setup_margin
recover_slvt
set_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_repaired
report_clocks 5_global_repaired

# Fill the rows
# Each threshold flavour has its own implant, so gaps get fill of their neighbours' flavour.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
stage_note "routing in detail"
stage_hook before_detailed_route
detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Count the violations that the router left
set violations [router_violations $::env(REPORT_DIR)/5_route_drc_final.rpt]

# Save the stage before extraction, which drops the router's patches
set figures [cell_figures]
stage_note "cells [dict get $figures cells] taps [dict get $figures taps] fill [dict get $figures fill]"
if {$violations > 0 || [dict get $figures fill] == 0} {
  write_db $build/5_route_failed.odb
  write_def $build/5_route_failed.def
  error "routing left $violations violations"
}
write_db $build/5_route.odb
write_def $build/5_route.def
write_verilog $build/5_route.v
stage_note "wrote $build/5_route.odb"

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $build/5_route.spef
}
report_stage 5_route
report_clocks 5_route
report_paths 5_route
