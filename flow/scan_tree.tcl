# Scan-enable tree
#
# scan_en sits under case analysis in both modes, so the repairs buffer its
# 12,000 loads for slew and load alone, along the net's Steiner tree. That
# grows chains: after the clock tree's repair, the 12-lane layout's deepest
# scan flops sat 20 buffers behind the port buffer, and scan_en settled
# 2.1 ns after the pin, over the specification's 2 ns (Scan). This step
# takes every buffer behind the port buffer away and builds a balanced tree
# instead: the loads are split by position into groups, each driven by one
# buffer at the load nearest the group's centre, and the buffers are
# grouped again in the same way up to the port buffer.

proc scan_tree_center {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set n [llength $items]
  list [expr {$x / $n}] [expr {$y / $n}]
}

# Split items {object x y} by alternate medians into groups of at most size
proc scan_tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  # halves whose sizes are multiples of the group size where possible
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
  concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_tree_split [lrange $sorted $half end] $size]
}

proc scan_tree_rebuild {leaf_fanout branch_fanout leaf_buffer branch_buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} { error "scan_tree: no port scan_en" }
  set port_net [$port getNet]

  # The port buffer that buffer_ports put on the pin is the tree's root.
  set root "NULL"
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {$root ne "NULL"} { error "scan_tree: scan_en drives more than one buffer" }
      set root $inst
    } else {
      error "scan_tree: scan_en reaches [$inst getName] before its port buffer"
    }
  }
  if {$root eq "NULL"} { error "scan_tree: scan_en has no port buffer" }
  set root_net [[$root findITerm Y] getNet]

  # Every buffer behind the root, and the loads that they drive
  set buffers {}
  set nets {}
  set loads {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend queue $out
        }
      } else {
        if {[string match INV* $master]} { error "scan_tree: inverter $inst in the scan_en tree" }
        set box [$inst getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set old_buffers [llength $buffers]
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  foreach load $loads { [lindex $load 0] disconnect }

  # Build the tree level by level, from the loads up
  set level 0
  set nodes $loads
  set created 0
  set fanout $leaf_fanout
  set master [$db findMaster $leaf_buffer]
  while {[llength $nodes] > $branch_fanout} {
    set next {}
    set group_index 0
    foreach group [scan_tree_split $nodes $fanout] {
      lassign [scan_tree_center $group] cx cy
      # the buffer goes where the group's member nearest the centre stands
      set best ""
      set best_distance -1
      foreach item $group {
        set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $item
        }
      }
      set name "scan_tree_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm Y] connect $net
      foreach item $group { [lindex $item 0] connect $net }
      $buffer setLocation [lindex $best 1] [lindex $best 2]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] [lindex $best 1] [lindex $best 2]]
      incr group_index
      incr created
    }
    set nodes $next
    incr level
    set fanout $branch_fanout
    set master [$db findMaster $branch_buffer]
  }
  foreach item $nodes { [lindex $item 0] connect $root_net }
  $root swapMaster [$db findMaster $branch_buffer]
  puts "scan_tree: [llength $loads] loads, $old_buffers buffers replaced by $created in $level levels under [$root getName]"
}
