# Pin order check: the handed-off order against the abstract's pins

source $::env(VIEWS_SETTINGS)
source [file join [file dirname [info script]] view_abstract.tcl]
set failures {}
proc verdict {ok text} {
  puts [expr {$ok ? "  ok    $text" : "  MISS  $text"}]
  if {!$ok} { lappend ::failures $text }
}
proc fail {text} {
  puts "FAIL pin_order: $text"
  exit 1
}

# Read the abstract's signal pins, with their centres in microns
set lef $::env(VIEWS_LEF)
set order_file $::env(VIEWS_PIN_ORDER)
puts "pin order: reading $lef and $order_file"
if {[catch {abstract_read $tech_lef $lef $::env(VIEWS_DESIGN)} abstract]} { fail $abstract }
set units [expr {double([dict get $abstract units])}]
set outline [lmap corner [abstract_outline [dict get $abstract units]] {
  lmap value $corner {expr {$value / $units}}
}]
set lef_pins {}
dict for {name pin} [dict get $abstract pins] {
  if {[dict get $pin use] in {POWER GROUND}} continue
  lassign [lindex [dict get $pin shapes] 0] layer x0 y0 x1 y1
  dict set lef_pins $name [list $layer [expr {($x0 + $x1) / 2 / $units}] [expr {($y0 + $y1) / 2 / $units}] \
    [list [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}]]]
}

# Read the pin order, refusing any line it cannot parse
set file [open $order_file]
set rows {}
set line_number 0
set header 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {$line eq "edge,order,pin,layer,x_um,y_um"} { set header 1; continue }
  if {![regexp {^\((\S+) (\S+)\)-\((\S+) (\S+)\),(\d+),([^,]+),(M\d+),(-?[\d.]+),(-?[\d.]+)$} $line \
        -> ax ay bx by order name layer x y]} {
    close $file
    fail "line $line_number of $order_file is not an edge row: $line"
  }
  lappend rows [list [list $ax $ay $bx $by] $order $name $layer $x $y]
}
close $file
if {!$header} { fail "$order_file has no header row" }
if {![llength $rows]} { fail "$order_file lists no pin" }

# Check that both list the same pins on the same layers and places
set listed {}
set moved {}
foreach row $rows {
  lassign $row edge order name layer x y
  if {[dict exists $listed $name]} { lappend moved "$name twice" }
  dict set listed $name $row
  if {![dict exists $lef_pins $name]} continue
  lassign [dict get $lef_pins $name] lef_layer lef_x lef_y
  if {$lef_layer ne $layer || abs($lef_x - $x) > 0.0015 || abs($lef_y - $y) > 0.0015} {
    lappend moved "$name ($layer $x $y, abstract $lef_layer [format %.3f $lef_x] [format %.3f $lef_y])"
  }
}
set unlisted [lmap name [dict keys $lef_pins] {expr {[dict exists $listed $name] ? [continue] : $name}}]
set unknown [lmap name [dict keys $listed] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
verdict [expr {![llength $unlisted]}] "abstract pins missing from the order: [llength $unlisted] [lrange $unlisted 0 2]"
verdict [expr {![llength $unknown]}] "ordered pins missing from the abstract: [llength $unknown] [lrange $unknown 0 2]"
verdict [expr {![llength $moved]}] "pins on another layer or place than in the abstract: [llength $moved] [lrange $moved 0 2]"

# Compare the order edge by edge
# Each listed edge must be a side of the L, and the abstract's pins nearest
# that side, sorted from the edge's first corner, must come in the listed order.
set nearest {}
dict for {name pin} $lef_pins {
  set found [abstract_edge $outline [lindex $pin 3] 1.0]
  if {[llength $found]} { dict lappend nearest [lindex $found 0] $name }
}
set by_edge {}
foreach row $rows { dict lappend by_edge [lindex $row 0] $row }
dict for {edge edge_rows} $by_edge {
  lassign $edge ax ay bx by
  set name_of "($ax $ay)-($bx $by)"
  set side -1
  for {set index 0} {$index < 6} {incr index} {
    lassign [lindex $outline $index] px py
    lassign [lindex $outline [expr {($index + 1) % 6}]] qx qy
    if {(abs($px - $ax) + abs($py - $ay) + abs($qx - $bx) + abs($qy - $by) < 0.002)
        || (abs($px - $bx) + abs($py - $by) + abs($qx - $ax) + abs($qy - $ay) < 0.002)} { set side $index }
  }
  if {$side < 0} {
    verdict 0 "edge $name_of is no side of the L"
    continue
  }
  set wanted [lmap row [lsort -integer -index 1 $edge_rows] {lindex $row 2}]
  set along {}
  foreach name [expr {[dict exists $nearest $side] ? [dict get $nearest $side] : {}}] {
    lassign [dict get $lef_pins $name] layer x y
    lappend along [list [expr {abs($x - $ax) + abs($y - $ay)}] $name]
  }
  set found_order [lmap entry [lsort -real -index 0 $along] {lindex $entry 1}]
  set first -1
  for {set place 0} {$place < max([llength $wanted], [llength $found_order])} {incr place} {
    if {[lindex $wanted $place] ne [lindex $found_order $place]} { set first $place; break }
  }
  verdict [expr {$first < 0}] "edge $name_of: [llength $wanted] pins listed, [llength $found_order] in the abstract,\
    [expr {$first < 0 ? "same order" : "first difference at place [expr {$first + 1}]: [lindex $wanted $first] listed, [lindex $found_order $first] in the abstract"}]"
}
set edges_listed [dict size $by_edge]
set edges_used [dict size $nearest]
verdict [expr {$edges_listed == $edges_used}] "$edges_listed edges listed, the abstract has pins on $edges_used"

if {[llength $failures]} {
  puts "FAIL pin_order: [llength $failures] misses in $order_file: [lindex $failures 0]"
  exit 1
}
puts "PASS pin_order: $order_file lists the [dict size $lef_pins] signal pins of $lef, edge by edge in its order"
