# Timing estimate of a change order on the finished layout

source $::env(FLOW_DIR)/open.tcl

# Record the setup and hold slack of every endpoint
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set ::endpoint_pins($name) $pin
    dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# Time the layout on its own parasitics
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(ESTIMATE_SPEF)
}
stage_note "timing the layout on [file tail $::env(ESTIMATE_SPEF)]"
set base [endpoint_slacks]

# Time it again on wires estimated from the placement, before and after the edits
# Only the difference of the two estimates is used, so that the edited nets
# are judged against the same wire model as the nets around them.
estimate_parasitics -placement
set before [endpoint_slacks]
stage_note "applying the edits of [file tail $::env(ESTIMATE_PATCH)] without routing"
source $::env(ESTIMATE_PATCH)
estimate_parasitics -placement
set after [endpoint_slacks]

# Write the endpoints whose slack the edits change, and the patch's new registers
set new_registers {}
foreach entry $eco_renamed_cells {
  lappend new_registers [lindex $entry 1]
}
foreach entry $eco_new_cells {
  lappend new_registers [lindex $entry 0]
}
set out [open $::env(ESTIMATE_OUT) w]
puts $out "endpoint,base_setup,before_setup,after_setup,base_hold,before_hold,after_hold"
set written 0
dict for {name slacks} $after {
  set register [file dirname $name]
  set old_before [expr {[dict exists $before $name] ? [dict get $before $name] : {INF INF}}]
  set old_base [expr {[dict exists $base $name] ? [dict get $base $name] : {INF INF}}]
  if {$slacks eq $old_before && $register ni $new_registers} continue
  puts $out [join [list $name [lindex $old_base 0] [lindex $old_before 0] [lindex $slacks 0] \
    [lindex $old_base 1] [lindex $old_before 1] [lindex $slacks 1]] ,]
  incr written
}
close $out
stage_note "estimate: $written of [dict size $after] endpoints changed"

# Show the worst changed setup and hold paths on the estimated wires
foreach {check index} {max 0 min 1} {
  set worst ""
  dict for {name slacks} $after {
    if {$slacks eq [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]} continue
    set slack [lindex $slacks $index]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
  }
  if {$worst ne ""} {
    stage_note "worst changed $check path, to [lindex $worst 0]"
    report_checks -path_delay $check -to $::endpoint_pins([lindex $worst 0]) -fields {capacitance slew fanout} -digits 1
  }
}
