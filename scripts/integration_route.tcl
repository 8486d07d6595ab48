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
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Keep the straps that a chip strap can take
# A narrower shape gets no chip strap, and the check fails it.
set strap_width [expr {round($::env(TRIAL_STRAP_WIDTH) * $dbu)}]
set narrow {}
set straps [lmap strap $straps {
  lassign $strap net layer x0 y0 x1 y1
  if {$layer ne "M9" || $x1 - $x0 > $y1 - $y0} { error "$net has a supply shape that is no vertical M9 strap" }
  if {$x1 - $x0 < $strap_width} { lappend narrow "$net at x [um $x0] to [um $x1] um"; continue }
  set strap
}]

# Sort the straps into the block's pattern and those off it
# The pattern is the pitch of the flow's settings at the place most straps
# share, with the flow's strap width.
set half_pitch [expr {round($::env(TRIAL_STRAP_PITCH) * $dbu) / 2}]
set phases [dict create]
foreach strap $straps {
  lassign $strap - - x0 - x1
  dict incr phases [expr {(($x0 + $x1) / 2 - [$box xMin]) % $half_pitch}]
}
set phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
set on_pattern {}
set off_pattern {}
foreach strap $straps {
  lassign $strap net - x0 - x1
  set centre [expr {($x0 + $x1) / 2 - [$box xMin]}]
  if {$centre % $half_pitch == $phase && $x1 - $x0 == $strap_width} {
    lappend on_pattern $strap
  } else {
    lappend off_pattern [list $net $centre [expr {$x1 - $x0}]]
  }
}
if {[llength $on_pattern] < 3} { error "the block has fewer than three supply straps on a pattern" }
lassign [lindex $on_pattern 0] first_net - first_x0 - first_x1
set strap_offset [expr {($first_x0 + $first_x1) / 2 - [$box xMin]}]
puts "integration route: block supply straps [llength $straps] on M9 at least [um $strap_width] um wide,\
  [llength $on_pattern] at pitch [um [expr {2 * $half_pitch}]] um from the first $first_net at [um $strap_offset] um,\
  [llength $off_pattern] off it[join [lmap strap $off_pattern {format " (%s at %s um, %s um wide)" [lindex $strap 0] \
  [um [lindex $strap 1]] [um [lindex $strap 2]]}] {}]"
puts "integration route: block supply shapes narrower than [um $strap_width] um, left without a chip strap:\
  [llength $narrow][expr {[llength $narrow] ? " ([join [lrange $narrow 0 2] {, }])" : ""}]"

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

# Parent grid: a ring in the channels and one strap over each block strap
define_pdn_grid -name parent -voltage_domains CORE -pins M9 \
  -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
add_pdn_ring -grid parent -layers {M8 M9} -widths $::env(TRIAL_RING_WIDTH) -spacings $::env(TRIAL_RING_SPACING) \
  -core_offsets $::env(TRIAL_RING_OFFSET)
add_pdn_stripe -grid parent -layer M9 -width [um $strap_width] -pitch [um [expr {2 * $half_pitch}]] \
  -spacing [um [expr {$half_pitch - $strap_width}]] -offset [um $strap_offset] -extend_to_core_ring
add_pdn_connect -grid parent -layers {M8 M9} -cut_pitch $::env(TRIAL_CUT_PITCH)

# The stand-in's M8 straps meet the parent's M9 straps over its body
define_pdn_grid -name standin -voltage_domains CORE -macro -instances u_cluster -grid_over_pg_pins
add_pdn_connect -grid standin -layers {M8 M9} -cut_pitch $::env(TRIAL_CUT_PITCH)
pdngen

# Lay a strap over each block strap off the pattern
# pdngen drops a strap that lies within about 1 um of another net's strap,
# although the kit asks 0.5 um at this width, so it leaves out a strap
# 0.574 um from its neighbour, as at tpf6's core edge. Each such strap is
# laid here as a copy of the nearest pattern strap of its net and width,
# moved to the block strap's place, with that strap's vias to the ring.
set core [$block getCoreArea]
foreach strap $off_pattern {
  lassign $strap net centre width
  set centre [expr {$centre + [$core xMin]}]
  set wires {}
  foreach swire [[$block findNet $net] getSWires] { lappend wires {*}[lmap sbox [$swire getWires] {list $swire $sbox}] }
  set template {}
  foreach wire $wires {
    lassign $wire swire sbox
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9" || [$sbox getWireShapeType] ne "STRIPE"} continue
    if {[$sbox xMax] - [$sbox xMin] != $width} continue
    set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $centre)}]
    if {![llength $template] || $distance < $nearest} { set template $wire; set nearest $distance }
  }
  if {![llength $template]} { error "no $net strap [um $width] um wide on M9 to copy to [um $centre] um" }
  lassign $template swire sbox
  set shift [expr {$centre - ([$sbox xMin] + [$sbox xMax]) / 2}]
  odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $shift}] [$sbox yMin] \
    [expr {[$sbox xMax] + $shift}] [$sbox yMax] STRIPE
  set vias 0
  foreach wire $wires {
    lassign $wire via_swire via
    if {![$via isVia]} continue
    lassign [$via getViaXY] x y
    if {$x < [$sbox xMin] || $x > [$sbox xMax] || ($y > [$core yMin] && $y < [$core yMax])} continue
    odb::dbSBox_create $via_swire [expr {[$via getBlockVia] ne "NULL" ? [$via getBlockVia] : [$via getTechVia]}] \
      [expr {$x + $shift}] $y STRIPE
    incr vias
  }
  puts "integration route: $net strap laid at [um [expr {$centre - [$core xMin]}]] um from the block's edge,\
    [um $width] um wide, with $vias vias to the ring"
}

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

# Check the placement over rows of the kit's site
# The parent has no rows, without which check_placement stops at once with
# DPL-0012. Rows are made over the core only here, after the parent has been
# written, and what check_placement says is kept in the trial folder. Note
# that it reports no overlap of the two blocks, not even the planted one.
set status [catch {tee -file $trial_dir/check_placement_written.log {check_placement -verbose}} message]
puts "integration placement: check_placement on the parent as written\
  [expr {$status ? "stopped: $message" : "reported no fault"}]"
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
make_rows -site asap7sc7p5t -core_area [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
set status [catch {tee -file $trial_dir/check_placement.log {check_placement -verbose}} message]
puts "integration placement: check_placement over [llength [$block getRows]] rows of the core\
  [expr {$status ? "failed: $message" : "reported no fault"}]"
