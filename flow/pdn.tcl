# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M9 straps' offset from the notch
# A strap beside the notch's inner edge must keep the 1.0 um spacing of wide
# metal from the die's edge, which pdngen does not allow for. The offset puts
# the last strap before the notch the clearance short of that edge, and the
# next one over the notch, where pdngen ends it below the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_xs [lsort -unique -integer [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 0 }]]
set notch_edge [expr {[lindex $die_xs 1] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_centre [expr {$notch_edge - $notch_clearance - $strap_width / 2}]
set m9_offset [format %.3f [expr {fmod($strap_centre - $core_left, $m9_pitch / 2)}]]

# Rails on M1 and M2, joined by via stacks to the M9 straps, block pins on M9
# The kit's V5 rule takes only minimum-width M5 and M6, so on a stack's wider
# pads pdngen falls back to a single V5 cut, which then carries most of the
# stack's resistance. Each stack leaves the rule out, and pdngen arrays the
# kit's VIA56 at the stack's cut pitch instead.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# Space the stack's cuts so that V6 and V8 keep their spacing, and narrow the
# stack so that vertical wires pass under the strap.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $rail_stack_columns \
  -dont_use_vias {^M6_M5$}

# Find the M8 straps' pitch and offset from the rows
# pdngen counts the offset from the core's lower edge to a strap's centre
# line. Half a row from the rails, the strap keeps 0.08 um from their stacks'
# M8 pads and its V8 cuts 0.095 um from theirs, where the rules ask for 0.06
# beside the strap's ends and 0.057.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
set core_bottom [[$block getCoreArea] yMin]
set m8_offset [expr {($row_bottom - $core_bottom + ($m8_offset_rows + 0.5) * $row_height) / double($dbu)}]
set m8_pitch [expr {$m8_pitch_rows * $row_height / double($dbu)}]

# M8 straps across the M9 straps
# M8 runs parallel to the rails, so each strap is narrow and lies between two
# rails, clear of the rails' via stacks. The straps form a grid of their own,
# since pdngen takes the rails beside an M8 strap of the rails' grid for
# unconnected channels.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
# pdngen's default array between M8 and M9 breaks the cut spacing.
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $top_cut_pitch

# Via stacks from each macro's M4 supply pins to the M9 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $macro_stack_columns \
  -dont_use_vias {^M6_M5$}

pdngen

# Widen every strap piece that pdngen cut narrower than its layer's straps
# Where no whole strap of a net crosses a run of short rows, such as those
# between the core's edge and a macro, pdngen feeds their rails with a piece of
# strap cut to the core, which no chip strap can land on and which is those
# rows' only feed. Each such piece is grown to the strap width away from the
# straps of the other net, in the die, and the supply pin with it.
set strap_rules [list M9 $strap_width $strap_spacing M8 $m8_width $m8_spacing]
set die_polygon_dbu [lmap point [[$block getDieAreaPolygon] getPoints] { list [lindex $point 0] [lindex $point 1] }]
proc inside_die {x y} {
  set crossings 0
  set points $::die_polygon_dbu
  foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} { incr crossings }
  }
  expr {$crossings % 2}
}
proc rect_gap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [tcl::mathfunc::max [expr {$ax0 - $bx1}] [expr {$bx0 - $ax1}] 0]
  set dy [tcl::mathfunc::max [expr {$ay0 - $by1}] [expr {$by0 - $ay1}] 0]
  expr {hypot($dx, $dy)}
}
foreach {layer_name width spacing} $strap_rules {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width_dbu [expr {round($width * $dbu)}]
  set spacing_dbu [expr {round($spacing * $dbu)}]
  set pieces {}
  set others {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend others $net_name $rect
        if {[$box getWireShapeType] eq "STRIPE" && min([$box getDX], [$box getDY]) < $width_dbu} {
          lappend pieces [list $net_name $swire $box $rect]
        }
      }
    }
  }
  foreach piece $pieces {
    lassign $piece net_name swire box rect
    lassign $rect x0 y0 x1 y1
    set other_net [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    if {$x1 - $x0 <= $y1 - $y0} {
      set grow [expr {$width_dbu - ($x1 - $x0)}]
      set candidates [list [list [expr {$x0 - $grow}] $y0 $x1 $y1] [list $x0 $y0 [expr {$x1 + $grow}] $y1]]
    } else {
      set grow [expr {$width_dbu - ($y1 - $y0)}]
      set candidates [list [list $x0 [expr {$y0 - $grow}] $x1 $y1] [list $x0 $y0 $x1 [expr {$y1 + $grow}]]]
    }
    set widened {}
    foreach candidate $candidates {
      lassign $candidate cx0 cy0 cx1 cy1
      if {![inside_die [expr {$cx0 + 1}] [expr {$cy0 + 1}]] || ![inside_die [expr {$cx1 - 1}] [expr {$cy1 - 1}]]} continue
      set nearest [tcl::mathfunc::min {*}[lmap other [dict get $others $other_net] { rect_gap $candidate $other }]]
      if {$nearest >= $spacing_dbu} { set widened $candidate; break }
    }
    if {$widened eq {}} {
      error "power grid: the $net_name piece on $layer_name at {$rect} cannot be widened to $width um in the die and $spacing um from the other net's straps"
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer {*}$widened STRIPE
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes [lmap pin_box [$bpin getBoxes] {
          set pin_rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          list [$pin_box getTechLayer] [expr {[$pin_box getTechLayer] eq $layer && $pin_rect eq $rect ? $widened : $pin_rect}]
        }]
        if {[lsearch -exact [lmap entry $boxes { lindex $entry 1 }] $widened] < 0} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach entry $boxes { odb::dbBox_create $bpin [lindex $entry 0] {*}[lindex $entry 1] }
        $bpin setPlacementStatus $status
      }
    }
    puts "power grid: widened the $net_name piece on $layer_name from {$rect} to {$widened}"
  }
}
