# Timing model check: ports, arcs and port timing of one corner

source $::env(VIEWS_SETTINGS)
set failures {}
proc verdict {ok text} {
  puts [expr {$ok ? "  ok    $text" : "  MISS  $text"}]
  if {!$ok} { lappend ::failures $text }
}
proc fail {text} {
  puts "FAIL liberty: $text"
  exit 1
}

# Take the level's lane and chain counts
foreach name {VIEWS_LANES VIEWS_CHAINS} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name is not a positive count"
  }
}
set lanes $::env(VIEWS_LANES)
set chains $::env(VIEWS_CHAINS)

# Ports of the interface: name, direction and width, 0 for a single bit
set interface [list \
  clk input 0 rst_n input 0 lane_valid input $lanes lane_data input [expr {32 * $lanes}] lane_marker input 0 \
  out_valid output 0 out_data output 64 out_last output 0 \
  ring_clk input 0 ring_rst_n input 0 ring_in_data input 8 ring_in_shift input 0 ring_in_capture input 0 \
  ring_in_update input 0 ring_out_data output 8 \
  scan_en input 0 scan_in input $chains scan_out output $chains]

# Port groups: pattern, clock and the arcs each bit must have
set groups {
  {lane_*}     clk      {setup hold}
  {out_*}      clk      {{Reg Clk to Q}}
  {ring_in_*}  ring_clk {setup hold}
  {ring_out_*} ring_clk {{Reg Clk to Q}}
}

# Read the model and the port driver's library of the same corner
set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_LIB)
set design $::env(VIEWS_DESIGN)
set work $::env(VIEWS_WORK)
file mkdir $work
puts "liberty: reading $model at $corner"
set driver_lib [lsearch -inline [string map [list _SS_ _${corner}_] $slow_libs] *INVBUF_LVT*]
read_liberty $driver_lib
if {[catch {read_liberty $model} message]} { fail "$model does not read: $message" }
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { fail "$model has no single cell $design" }
set library [get_name [$cells liberty_library]]

# Check every port's direction and width against the interface
set found {}
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus_bit]} continue
  set width 0
  if {[$pin is_bus]} {
    set members [$pin member_iterator]
    while {[$members has_next]} { $members next; incr width }
    $members finish
  }
  dict set found [get_name $pin] [list [get_property $pin direction] $width]
}
set wrong {}
foreach {name direction width} $interface {
  if {![dict exists $found $name]} { lappend wrong "$name missing"; continue }
  lassign [dict get $found $name] model_direction model_width
  if {$model_direction ne $direction || $model_width != $width} {
    lappend wrong "$name $model_direction [expr {$model_width ? "bus of $model_width" : "bit"}]"
  }
  dict unset found $name
}
verdict [expr {![llength $wrong]}] "ports against the interface: [expr {[llength $interface] / 3}] expected, [llength $wrong] wrong [lrange $wrong 0 2]"
verdict [expr {![dict size $found]}] "ports the interface does not name: [dict size $found] [lrange [dict keys $found] 0 2]"

# Write a top that instantiates the block, one top port for each block port
set ports {}
foreach pin [get_lib_pins $library/$design/*] {
  if {![$pin is_bus_bit]} { lappend ports [list [get_name $pin] [get_property $pin direction] [$pin bus_name]] }
}
set top $work/${design}_top_$corner.v
set file [open $top w]
puts $file "module ${design}_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction bus
  set range [expr {[regexp {(\[\d+:\d+\])$} $bus -> bits] ? "$bits " : ""}]
  puts $file "  $direction $range$name;"
}
puts $file "  $design u_$design ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_top

# Check the arcs of every bit of each group against its clock
set clocks {clk ring_clk}
foreach {pattern clock roles} $groups {
  set bits [get_pins u_$design/$pattern]
  set missing {}
  set foreign {}
  foreach bit $bits {
    foreach other $clocks {
      set have [lsort -unique [lmap edge [get_timing_edges -from [get_pins u_$design/$other] -to $bit] {$edge role}]]
      if {$other eq $clock} {
        foreach role $roles { if {$role ni $have} { lappend missing "[get_full_name $bit] $role" } }
      } elseif {[llength $have]} {
        lappend foreign "[get_full_name $bit] [join $have /] from $other"
      }
    }
  }
  verdict [expr {[llength $bits] && ![llength $missing]}] \
    "$pattern: [llength $bits] bits with [join $roles { and }] against $clock, [llength $missing] missing [lrange $missing 0 1]"
  verdict [expr {![llength $foreign]}] "$pattern: arcs from the other clock: [llength $foreign] [lrange $foreign 0 1]"
}

# Time the ports with the hand-off constraints
# The constraints count each delay from the clock port, so the clocks stay
# undriven while every other input has the port driver of the limits. Only
# the delays of this corner are judged: the maximum ones at SS and the
# minimum ones, which the constraints count from the fast clock arrival, at FF.
set sdc $::env(VIEWS_SDC)
puts "liberty: timing the ports with $sdc"
if {[catch {read_sdc $sdc} message]} { fail "$sdc does not read onto the model: $message" }
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in $clocks ? [continue] : $port}}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set judged [dict get {SS max FF min} $corner]
foreach {pattern clock roles} $groups {
  set ports [get_ports $pattern]
  set direction [expr {[lindex $roles 0] eq "setup" ? "from" : "to"}]
  set delay $judged
  with_output_to_variable text [list report_checks -$direction $ports -path_delay $delay -digits 2]
  set figure ?
  set port_delay ?
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    verdict 0 "$pattern $delay: no path found"
    continue
  }
  if {$direction eq "from"} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+library $check time" $text -> figure
    regexp {(-?[\d.]+)\s+-?[\d.]+ [v^] input external delay} $text -> port_delay
    set figure_text "model $check time $figure ps"
  } else {
    regexp {Endpoint: (\S+)} $text -> endpoint
    regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+ \[v^\] u_$design/[string map {[ \\[ ] \\]} $endpoint] \\($design\\)" $text -> figure
    # The report shows an output delay with its sign turned.
    if {[regexp "(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+output external delay" $text -> shown]} {
      set port_delay [format %.2f [expr {-$shown}]]
    }
    set figure_text "model clock to output $figure ps"
  }
  set line "$pattern $delay at $corner: $figure_text, port delay $port_delay ps, slack $slack ps"
  verdict [expr {$slack >= 0 && $figure ne "?" && $port_delay ne "?"}] $line
}

if {[llength $failures]} {
  puts "FAIL liberty: [llength $failures] misses in $model: [lindex $failures 0]"
  exit 1
}
puts "PASS liberty: $model has the interface's ports and arcs, and meets the port budgets at $corner"
