# Spare cells for the change-order tests

# Put a cluster of spares at each point, in um, each spare beside a TIELO
# cell that ties all its inputs, under the names and flags of the release's
# spare plan: spare_GROUP_KIND_N, its tie N_tie and tie net N_low, and
# dont_touch on all but the flops. SPARE_TEST_CLUSTERS and SPARE_TEST_CELLS
# override the lists. Where a revision bit has only the tie cell that drives
# it, the other cell of its pair is added beside it with an unloaded net.
set spare_test_clusters {{44 40} {150 30} {60 100}}
set spare_test_cells {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
if {[info exists ::env(SPARE_TEST_CLUSTERS)]} { set spare_test_clusters $::env(SPARE_TEST_CLUSTERS) }
if {[info exists ::env(SPARE_TEST_CELLS)]} { set spare_test_cells $::env(SPARE_TEST_CELLS) }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Find the revision bits that lack a cell of their pair
set partners {}
for {set bit 0} {$bit < 12} {incr bit} {
  set prefix "u_ring.u_revision.bit_cell\\\[$bit\\\]"
  foreach {have lack master net_name} {u_high u_low TIELOx1_ASAP7_75t_L low u_low u_high TIEHIx1_ASAP7_75t_L high} {
    set present [$block findInst $prefix.$have]
    if {$present eq "NULL" || [$block findInst $prefix.$lack] ne "NULL"} continue
    lassign [$present getLocation] x y
    lappend partners [list $prefix.$lack $master $prefix.$net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set clear_points $spare_test_clusters
foreach partner $partners { lappend clear_points [lrange $partner 3 4] }

global_route -start_incremental

# Clear the fill around each point
# Eight um on each side over five rows hold a cluster among the placed cells.
set removed 0
foreach point $clear_points {
  lassign $point x y
  set x0 [expr {round(($x - 8) * $dbu)}]
  set x1 [expr {round(($x + 8) * $dbu)}]
  set y0 [expr {round(($y - 0.7) * $dbu)}]
  set y1 [expr {round(($y + 0.7) * $dbu)}]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "spares: $removed fill cells removed"

# Make each spare and its tie at its cluster's point
set spares {}
set group 0
foreach point $spare_test_clusters {
  lassign $point x y
  set counts {}
  foreach master_name $spare_test_cells {
    regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> kind
    set kind [string tolower $kind]
    dict incr counts $kind
    set name spare_${group}_${kind}_[dict get $counts $kind]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set spare [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
    foreach iterm [$spare getITerms] { if {[$iterm isInputSignal]} { $iterm connect $net } }
    foreach cell [list $tie $spare] {
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
      lappend spares $cell
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    if {![string match SDFH* $master_name]} { $spare setDoNotTouch 1 }
  }
  incr group
}

# Add the missing cells of the revision pairs
foreach partner $partners {
  lassign $partner name master_name net_name x y
  set cell [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  $net setDoNotTouch 1
  lappend spares $cell
}
puts "spares: [llength $partners] revision tie cells added"

# Legalize the new cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $spares} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $spares { $inst setPlacementStatus FIRM }
filler_placement $fill_cells
global_connect

# Route the tie nets
global_route -end_incremental
detailed_route -verbose 1
puts "spares: [expr {([llength $spares] - [llength $partners]) / 2}] spare cells in [llength $spare_test_clusters] clusters"
