# Integration trial: parent grid and routing

set trial_dir $::env(TRIAL_DIR)
set design $::env(TRIAL_DESIGN)
set parent ${design}_parent
set platform_dir $::env(TRIAL_PLATFORM)
set_thread_count $::env(TRIAL_THREADS)

# Read the kit, the two abstracts and the parent
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(TRIAL_BLOCK_LEF)
read_lef $trial_dir/cluster_standin.lef
read_def $trial_dir/$parent.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/openRoad/make_tracks.tcl

# Take the block's bounding box as the parent's core, inside the channels
set block_inst [$block findInst u_$design]
set box [$block_inst getBBox]
$block setCoreArea [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts "integration route: core ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])\
  ([expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}])"

# Find the block's supply straps from its pins
set straps {}
lassign [$block_inst getOrigin] ox oy
foreach mterm [[$block_inst getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      lappend straps [list [$mterm getName] $layer [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
    }
  }
}
set straps [lsort -integer -index 2 $straps]

# Take the straps of the most common width, which leaves out a sliver
# that the block's own grid cut at its core's edge
set widths [dict create]
foreach strap $straps {
  lassign $strap - - x0 - x1
  dict incr widths [expr {$x1 - $x0}]
}
set strap_width [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
set straps [lmap strap $straps {
  expr {[lindex $strap 4] - [lindex $strap 2] == $strap_width ? $strap : [continue]}
}]
if {[llength $straps] < 3} { error "the block has fewer than three supply straps" }
lassign [lindex $straps 0] first_net strap_layer first_x0 - first_x1
set strap_pitch [expr {2 * ([lindex $straps 1 2] - $first_x0)}]
set strap_offset [expr {($first_x0 + $first_x1) / 2 - [$box xMin]}]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
puts "integration route: block supply straps [llength $straps] on $strap_layer, width [um $strap_width] um,\
  pitch [um $strap_pitch] um, the first $first_net at [um $strap_offset] um from the block's edge"

# Join the supply pins of both blocks to their nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the block out while the grid is built
# With the block in place, pdngen keeps every strap 1 um clear of each of
# the block's supply pins, its own net's included, and then drops the
# channel pieces of one net with the ring that feeds them. Built without
# the block, each strap runs from ring to ring over the block strap in line
# with it, and the block goes back to its place before routing.
set block_master [$block_inst getMaster]
set block_location [$block_inst getLocation]
set block_status [$block_inst getPlacementStatus]
set block_links {}
foreach iterm [$block_inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} { lappend block_links [[$iterm getMTerm] getName] [$net getName] }
}
odb::dbInst_destroy $block_inst

# Parent grid: a ring in the channels and straps in line with the block's
define_pdn_grid -name parent -voltage_domains CORE -pins $strap_layer \
  -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_ring -grid parent -layers {M8 M9} -widths $::env(TRIAL_RING_WIDTH) -spacings $::env(TRIAL_RING_SPACING) \
  -core_offsets $::env(TRIAL_RING_OFFSET)
add_pdn_stripe -grid parent -layer $strap_layer -width [um $strap_width] -pitch [um $strap_pitch] \
  -spacing [um [expr {$strap_pitch / 2 - $strap_width}]] -offset [um $strap_offset] -extend_to_core_ring
add_pdn_connect -grid parent -layers {M8 M9} -cut_pitch $::env(TRIAL_CUT_PITCH)

# The stand-in's M8 straps meet the parent's M9 straps over its body
define_pdn_grid -name standin -voltage_domains CORE -macro -instances u_cluster -grid_over_pg_pins
add_pdn_connect -grid standin -layers {M8 M9} -cut_pitch $::env(TRIAL_CUT_PITCH)
pdngen

# Put the block back
set block_inst [odb::dbInst_create $block $block_master u_$design]
$block_inst setLocation {*}$block_location
$block_inst setPlacementStatus $block_status
foreach {pin net} $block_links {
  odb::dbITerm_connect [$block_inst findITerm $pin] [$block findNet $net]
}
puts "integration route: block u_$design back at ([um [lindex $block_location 0]] [um [lindex $block_location 1]]),\
  [expr {[llength $block_links] / 2}] pins joined"

# Route every parent net on M2 to M7
# A parent with a planted fault may not route clean, and is routed anyway,
# in one pass, so that the check can judge what the router made of it.
set congestion [expr {$::env(TRIAL_ALLOW_CONGESTION) ? {-allow_congestion -congestion_iterations 1} : {}}]
set_routing_layers -signal M2-M7
global_route -congestion_report_file $trial_dir/congestion.rpt -verbose {*}$congestion
write_guides $trial_dir/$parent.guide
# A parent with a planted fault stops at global routing, where the check
# already sees the fault, since detailed routing of crossed lanes takes long.
if {$::env(TRIAL_DROUTE_ITERATIONS) > 0} {
  detailed_route -output_drc $trial_dir/drc.rpt -droute_end_iter $::env(TRIAL_DROUTE_ITERATIONS) -verbose 1
}

write_def $trial_dir/${parent}_routed.def
write_db $trial_dir/${parent}_routed.odb

# Extract the parent's wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_dir/$parent.spef
puts "integration route: wrote $trial_dir/${parent}_routed.def and $trial_dir/$parent.spef"
