# Abstract of the block as a chip-level tool reads it

# Read the abstract's pins and obstructions, in database units
proc abstract_read {tech_lef lef design} {
  read_lef $tech_lef
  if {[catch {read_lef $lef} message]} { error "$lef does not read: $message" }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || $master eq ""} { error "$lef has no macro $design" }
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [dict create use [$mterm getSigType] direction [$mterm getIoType] shapes $shapes]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    lappend obstructions [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict create master $master pins $pins obstructions $obstructions \
    units [[[ord::get_db] getTech] getDbUnitsPerMicron]
}

# Return the L outline's corners, counterclockwise from the origin, in database units
proc abstract_outline {units} {
  set width [expr {round($::die_width * $units)}]
  set height [expr {round($::die_height * $units)}]
  set notch_x [expr {$width - round($::notch_width * $units)}]
  set notch_y [expr {$height - round($::notch_height * $units)}]
  list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]
}

# Find the outline edge nearest a box, with the gap between them
# Returns {index gap} or an empty list when no edge lies within reach.
proc abstract_edge {outline box reach} {
  lassign $box x0 y0 x1 y1
  set best {}
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] ax ay
    lassign [lindex $outline [expr {($index + 1) % $count}]] bx by
    if {$ax == $bx} {
      if {max($y0, $y1) < min($ay, $by) || min($y0, $y1) > max($ay, $by)} continue
      set gap [expr {max($x0 - $ax, $ax - $x1, 0)}]
    } else {
      if {max($x0, $x1) < min($ax, $bx) || min($x0, $x1) > max($ax, $bx)} continue
      set gap [expr {max($y0 - $ay, $ay - $y1, 0)}]
    }
    if {$gap <= $reach && (![llength $best] || $gap < [lindex $best 1])} { set best [list $index $gap] }
  }
  return $best
}

# Return the area that two boxes share
proc abstract_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}
