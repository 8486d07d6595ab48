# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_tie_master [$db findMaster $spare_tie]
if {$spare_tie_master eq "NULL"} { error "spares: no tie cell $spare_tie" }

# Find the L of the core from the die and the core's box
# The core's corner at the notch stands the core margin off the die's inner
# corner, away from the corner that the notch cuts off.
set die_points [lmap point [[$block getDieAreaPolygon] getPoints] { lrange $point 0 1 }]
set die_xs [lsort -integer -unique [lmap point $die_points { lindex $point 0 }]]
set die_ys [lsort -integer -unique [lmap point $die_points { lindex $point 1 }]]
set inner {}
foreach point $die_points {
  lassign $point x y
  if {$x > [lindex $die_xs 0] && $x < [lindex $die_xs end] && $y > [lindex $die_ys 0] && $y < [lindex $die_ys end]} {
    lappend inner $point
  }
}
set cut {}
foreach x [list [lindex $die_xs 0] [lindex $die_xs end]] {
  foreach y [list [lindex $die_ys 0] [lindex $die_ys end]] {
    if {[list $x $y] ni $die_points} { lappend cut [list $x $y] }
  }
}
if {[llength $die_points] != 6 || [llength $inner] != 1 || [llength $cut] != 1} { error "spares: the die is not an L" }
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $cut 0] cut_x cut_y
set core_box [$block getCoreArea]
set margin [expr {[$core_box xMin] - [lindex $die_xs 0]}]
set notch_x [expr {$cut_x > $inner_x ? $inner_x - $margin : $inner_x + $margin}]
set notch_y [expr {$cut_y > $inner_y ? $inner_y - $margin : $inner_y + $margin}]

# Tell whether a point lies in the core, its edges included
proc in_core {x y} {
  set box $::core_box
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} { return 0 }
  set beyond_x [expr {$::cut_x > $::notch_x ? $x > $::notch_x : $x < $::notch_x}]
  set beyond_y [expr {$::cut_y > $::notch_y ? $y > $::notch_y : $y < $::notch_y}]
  expr {!($beyond_x && $beyond_y)}
}

# Find the lattice lines
# Each edge of the core gets a line, and the lines between two edges are
# spread evenly at the pitch or less, so that the lattice reaches into every
# corner and along both edges of the notch.
proc lattice_lines {edges pitch} {
  set lines [list [lindex $edges 0]]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set steps [expr {max(1, int(ceil(double($high - $low) / $pitch - 1e-9)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend lines [expr {$low + ($high - $low) * $step / $steps}]
    }
  }
  return $lines
}
set pitch [expr {round($spare_pitch * $dbu)}]
set lattice_xs [lattice_lines [lsort -integer [list [$core_box xMin] $notch_x [$core_box xMax]]] $pitch]
set lattice_ys [lattice_lines [lsort -integer [list [$core_box yMin] $notch_y [$core_box yMax]]] $pitch]

# Take every other crossing of the lines, staggered row by row
# A register then lies within half the sum of the local x and y pitches of
# a lattice point, in Manhattan distance.
set clusters {}
foreach y $lattice_ys row [lsearch -all $lattice_ys *] {
  foreach x $lattice_xs column [lsearch -all $lattice_xs *] {
    if {($row + $column) % 2 == 0 && [in_core $x $y]} { lappend clusters [list $x $y] }
  }
}
set cluster_count [llength $clusters]
puts "place: spare lattice of [llength $lattice_xs] x [llength $lattice_ys] lines at most $spare_pitch um apart, $cluster_count clusters"

# Rank the clusters by the registers of the lane front ends, sequencer, fit
# and ring that lie nearest to them
set unit_pattern "^([join $spare_dense_units |])(\[.\\\[\]|$)"
set unit_registers [lrepeat $cluster_count 0]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp $unit_pattern [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest 0
  set best ""
  foreach point $clusters index [lsearch -all $clusters *] {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best} { set best $distance; set nearest $index }
  }
  lset unit_registers $nearest [expr {[lindex $unit_registers $nearest] + 1}]
}
set ranked [lsort -integer -decreasing -indices $unit_registers]

# Give every cluster one spare of each kind, and the plan's further spares
# to the clusters with the most such registers, one a cluster in rank order
set contents [lrepeat $cluster_count {}]
foreach {master_name count} $spare_plan {
  if {[$db findMaster $master_name] eq "NULL"} { error "spares: no cell $master_name" }
  if {$count < $cluster_count} { error "spares: the plan holds $count of $master_name for $cluster_count clusters" }
  for {set copy 0} {$copy < $count} {incr copy} {
    set cluster [expr {$copy < $cluster_count ? $copy : [lindex $ranked [expr {($copy - $cluster_count) % $cluster_count}]]}]
    lset contents $cluster [concat [lindex $contents $cluster] [list $master_name]]
  }
}

# Collect the free stretches of each row
# Taps and end caps are fixed already, and the rows stop at the macros' halos
# and at the notch. Design cells still overlap after global placement and
# give way to the spares in the detailed placement.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set stretches [list [list [$box xMin] [$box xMax]]]
  if {[dict exists $blocked $y]} {
    foreach cell [dict get $blocked $y] {
      lassign $cell cell_x0 cell_x1
      set kept {}
      foreach stretch $stretches {
        lassign $stretch x0 x1
        if {$cell_x1 <= $x0 || $cell_x0 >= $x1} { lappend kept $stretch; continue }
        if {$cell_x0 > $x0} { lappend kept [list $x0 $cell_x0] }
        if {$cell_x1 < $x1} { lappend kept [list $cell_x1 $x1] }
      }
      set stretches $kept
    }
  }
  foreach stretch $stretches { dict lappend free $y [concat $stretch [list [$row getOrient]]] }
}
set row_ys [lsort -integer [dict keys $free]]

# Find the free stretch of a row nearest to a run of cells, as {x distance index}
proc nearest_stretch {stretches x width site} {
  set best ""
  foreach stretch $stretches index [lsearch -all $stretches *] {
    lassign $stretch x0 x1
    if {$x1 - $x0 < $width} continue
    set at [expr {min(max($x, $x0), $x1 - $width)}]
    set at [expr {$x0 + ($at - $x0) / $site * $site}]
    if {$best eq "" || abs($at - $x) < [lindex $best 1]} { set best [list $at [expr {abs($at - $x)}] $index] }
  }
  return $best
}

# Lay out each cluster in a few rows, each spare with its tie cell to its left
set spare_cells {}
set spare_count 0
foreach point $clusters cell_list $contents index [lsearch -all $clusters *] {
  lassign $point point_x point_y
  set group [format %02d $index]

  # Share the spares among the rows, the widest first into the shortest row
  set lines [lrepeat $spare_cluster_rows {}]
  set widths [lrepeat $spare_cluster_rows 0]
  set pairs [lmap master_name $cell_list {
    list $master_name [expr {[[$db findMaster $master_name] getWidth] + [$spare_tie_master getWidth]}]
  }]
  foreach pair [lsort -integer -decreasing -index 1 $pairs] {
    set line [lindex [lsort -integer -indices $widths] 0]
    lset lines $line [concat [lindex $lines $line] [list [lindex $pair 0]]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $pair 1]}]
  }

  # Find the rows nearest to the lattice point that hold every line
  set best ""
  foreach first [lsearch -all $row_ys *] {
    set rows [lrange $row_ys $first [expr {$first + $spare_cluster_rows - 1}]]
    if {[llength $rows] < $spare_cluster_rows} break
    if {[lindex $rows end] - [lindex $rows 0] != ($spare_cluster_rows - 1) * $row_height} continue
    set middle [expr {([lindex $rows 0] + [lindex $rows end] + $row_height) / 2}]
    if {$best ne "" && abs($middle - $point_y) >= [lindex $best 0]} {
      if {$middle > $point_y} break
      continue
    }
    set cost [expr {abs($middle - $point_y)}]
    set places {}
    foreach y $rows width $widths {
      set found [nearest_stretch [dict get $free $y] [expr {$point_x - $width / 2}] $width $site_width]
      if {$found eq ""} { set places ""; break }
      set cost [expr {$cost + [lindex $found 1]}]
      lappend places [list $y {*}$found]
    }
    if {$places ne "" && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $places] }
  }
  if {$best eq ""} { error "spares: no room for cluster $group near ([expr {$point_x / double($dbu)}], [expr {$point_y / double($dbu)}])" }

  # Make the cells and their ties, and tie every input low
  set counts {}
  foreach place [lindex $best 1] line $lines width $widths {
    lassign $place y x distance stretch
    set stretches [dict get $free $y]
    lassign [lindex $stretches $stretch] x0 x1 orient
    foreach master_name $line {
      regexp {^([A-Z0-9]+?)x[0-9]} $master_name -> kind
      set kind [string tolower $kind]
      dict incr counts $kind
      set name ${spare_prefix}_${group}_${kind}_[dict get $counts $kind]
      set master [$db findMaster $master_name]
      set tie [odb::dbInst_create $block $spare_tie_master ${name}_tie]
      set spare [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_low]
      foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
      foreach iterm [$spare getITerms] { if {[$iterm isInputSignal]} { $iterm connect $net } }
      foreach cell [list $tie $spare] {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set x [expr {$x + [[$cell getMaster] getWidth]}]
        lappend spare_cells $cell
      }

      # Keep the logic spares, ties and tie nets from every repair
      # The flops stay free, because the tree builder stops on a flop under
      # dont_touch; their clock is tied, so it never reaches them.
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      if {![string match SDFH* $master_name]} { $spare setDoNotTouch 1 }
      incr spare_count
    }

    # Take the run out of the row's free stretches
    set run_x0 [lindex $place 1]
    lset stretches $stretch [list $x0 $run_x0 $orient]
    lappend stretches [list $x $x1 $orient]
    dict set free $y $stretches
  }
}
global_connect
puts "place: $spare_count spare cells, each with its tie cell, in $cluster_count clusters, the busiest beside [lindex $unit_registers [lindex $ranked 0]] registers of [join $spare_dense_units {, }]"
