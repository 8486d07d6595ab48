# Abstract check: the L outline, the free notch and the pins' reach

source $::env(VIEWS_SETTINGS)
source [file join [file dirname [info script]] view_abstract.tcl]
set failures {}
proc verdict {ok text} {
  puts [expr {$ok ? "  ok    $text" : "  MISS  $text"}]
  if {!$ok} { lappend ::failures $text }
}

# Read the abstract
set lef $::env(VIEWS_LEF)
puts "lef: reading $lef"
if {[catch {abstract_read $tech_lef $lef $::env(VIEWS_DESIGN)} abstract]} { puts "FAIL lef: $abstract"; exit 1 }
set master [dict get $abstract master]
set units [dict get $abstract units]
set outline [abstract_outline $units]
lassign [lindex $outline 3] notch_x notch_y
set width [lindex $outline 1 0]
set height [lindex $outline 4 1]
set notch [list $notch_x $notch_y $width $height]
proc um {value} { format %.3f [expr {$value / double($::units)}] }

# Check the size and class
verdict [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "size [um [$master getWidth]] x [um [$master getHeight]] um, outline [um $width] x [um $height] um"
puts "lef: outline L with the notch from ([um $notch_x] [um $notch_y]) to ([um $width] [um $height])"

# Check that nothing blocks the notch
set in_notch {}
foreach obstruction [dict get $abstract obstructions] {
  lassign $obstruction layer x0 y0 x1 y1
  if {[abstract_overlap [list $x0 $y0 $x1 $y1] $notch] > 0} { lappend in_notch "$layer ([um $x0] [um $y0] [um $x1] [um $y1])" }
}
verdict [expr {![llength $in_notch]}] "obstructions over the notch: [llength $in_notch] [lrange $in_notch 0 2]"

# Check that the obstructions cover the L on every metal layer under the supply straps
# Each layer's boxes are clipped to the two rectangles of the L and their
# union measured on a grid of the boxes' own edges. The straps' own layer
# holds nothing else, and stays open so that a chip's grid can reach them.
set pieces [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set l_area [expr {double($width) * $notch_y + double($notch_x) * ($height - $notch_y)}]
set layers {}
foreach obstruction [dict get $abstract obstructions] {
  dict lappend layers [lindex $obstruction 0] [lrange $obstruction 1 4]
}
set shapes {}
for {set metal 1} {$metal <= 8} {incr metal} {
  set boxes [expr {[dict exists $layers M$metal] ? [dict get $layers M$metal] : {}}]
  set xs [lsort -integer -unique [concat 0 $width $notch_x {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat 0 $height $notch_y {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set inside [expr {[abstract_overlap $cell [lindex $pieces 0]] + [abstract_overlap $cell [lindex $pieces 1]]}]
      if {$inside == 0} continue
      foreach box $boxes {
        if {[abstract_overlap $cell $box] == $inside} { set covered [expr {$covered + $inside}]; break }
      }
    }
  }
  lappend shapes "M$metal [llength $boxes]"
  verdict [expr {$covered >= $l_area - 0.5}] "M$metal obstructions cover [format %.2f [expr {100 * $covered / $l_area}]]% of the L"
}
puts "lef: obstruction boxes by layer: [join $shapes {, }]"

# Check each pin's edge and the way from the outline to it
# A pin set back from its edge must have no obstruction of its own layer
# between it and the outline, or a chip-level wire cannot reach it.
set reach [expr {$units * 1}]
set edges {}
set stray {}
set walled {}
set supply_layers {}
dict for {name pin} [dict get $abstract pins] {
  set use [dict get $pin use]
  if {$use in {POWER GROUND}} {
    foreach shape [dict get $pin shapes] { dict set supply_layers $name [lindex $shape 0] 1 }
    continue
  }
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    set found [abstract_edge $outline [list $x0 $y0 $x1 $y1] $reach]
    if {![llength $found]} { lappend stray $name; continue }
    lassign $found index gap
    dict lappend edges $index $gap
    if {$gap == 0} continue
    lassign [lindex $outline $index] ax ay
    lassign [lindex $outline [expr {($index + 1) % 6}]] bx by
    if {$ax == $bx} {
      set way [expr {$ax < $x0 ? [list $ax $y0 $x0 $y1] : [list $x1 $y0 $ax $y1]}]
    } else {
      set way [expr {$ay < $y0 ? [list $x0 $ay $x1 $y0] : [list $x0 $y1 $x1 $ay]}]
    }
    foreach obstruction [dict get $abstract obstructions] {
      if {[lindex $obstruction 0] eq $layer && [abstract_overlap $way [lrange $obstruction 1 4]] > 0} {
        lappend walled "$name ($layer, [um $gap] um back)"
        break
      }
    }
  }
}
verdict [expr {![llength $stray]}] "signal pins on no edge of the L: [llength $stray] [lrange $stray 0 2]"
for {set index 0} {$index < 6} {incr index} {
  set gaps [expr {[dict exists $edges $index] ? [dict get $edges $index] : {}}]
  set corner [lindex $outline $index]
  set next [lindex $outline [expr {($index + 1) % 6}]]
  set back [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  puts "lef: edge ([um [lindex $corner 0]] [um [lindex $corner 1]])-([um [lindex $next 0]] [um [lindex $next 1]]):\
    [llength $gaps] pins, at most [um $back] um inside the outline"
}
verdict [expr {![llength $walled]}] "pins set back behind an obstruction of their layer: [llength $walled] [lrange $walled 0 2]"

# Check that an obstruction of its layer walls in no supply strap
# Each strap must stay open along its length to the outline at both ends,
# or a chip's strap on the same layer cannot reach it.
set walled_supply {}
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] ni {POWER GROUND}} continue
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    set top [expr {$x1 <= $notch_x ? $height : $notch_y}]
    set ways [expr {$x1 - $x0 < $y1 - $y0 ? [list [list $x0 0 $x1 $y0] [list $x0 $y1 $x1 $top]] \
      : [list [list 0 $y0 $x0 $y1] [list $x1 $y0 [expr {$y1 <= $notch_y ? $width : $notch_x}] $y1]]}]
    foreach way $ways {
      foreach obstruction [dict get $abstract obstructions] {
        if {[lindex $obstruction 0] eq $layer && [abstract_overlap $way [lrange $obstruction 1 4]] > 0} {
          lappend walled_supply "$name ($layer at x [um $x0])"
          break
        }
      }
    }
  }
}
verdict [expr {![llength $walled_supply]}] \
  "supply straps walled in from the outline by an obstruction of their layer: [llength $walled_supply] [lrange $walled_supply 0 2]"

# Check that every supply pin shape can take a chip strap
# A chip's grid joins each supply shape with one strap of the flow's strap
# width laid over it, so a narrower shape cannot be joined.
set strap [expr {round($strap_width * $units)}]
set narrow {}
set supply_count 0
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] ni {POWER GROUND}} continue
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    incr supply_count
    if {min($x1 - $x0, $y1 - $y0) < $strap} {
      lappend narrow "$name ($layer [um $x0] [um $y0] [um $x1] [um $y1])"
    }
  }
}
verdict [expr {![llength $narrow]}] \
  "supply pin shapes narrower than [um $strap] um: [llength $narrow] of $supply_count [join [lrange $narrow 0 2] {, }]"

set supply_ok [expr {[dict size $supply_layers] == 2}]
dict for {name layers} $supply_layers {
  if {[dict keys $layers] ne "M9"} { set supply_ok 0 }
}
verdict $supply_ok "supply pins [join [lmap {name layers} $supply_layers {format "%s on %s" $name [join [dict keys $layers]]}] {, }]"

if {[llength $failures]} {
  puts "FAIL lef: [llength $failures] misses in $lef: [lindex $failures 0]"
  exit 1
}
puts "PASS lef: $lef is the L with a free notch, [dict size [dict get $abstract pins]] pins within reach of the outline"
