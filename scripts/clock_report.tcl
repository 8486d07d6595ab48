# Clock tree report at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL clock_report: $name is not set"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    puts "FAIL clock_report: missing file $path"
    exit 1
  }
  return $path
}

set corner [setting CLOCK_CORNER]
set port_share 0.05
set port_groups {
  clk {lane_* out_*}
  ring_clk {ring_in* ring_out*}
}

# read the layout and the corner's timing views
foreach lef [setting CLOCK_LEFS] {
  read_lef [need $lef]
}
foreach lib [setting CLOCK_LIBERTY] {
  read_liberty [need $lib]
}
set def [need [setting CLOCK_DEF]]
puts "reading $def"
read_def $def
set clock_tree_built 1
foreach sdc [setting CLOCK_SDC] {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]

# annotate parasitics, extracted if given
set spef [setting CLOCK_SPEF none]
if {$spef ne "none"} {
  puts "parasitics from [need $spef]"
  read_spef $spef
} else {
  puts "parasitics estimated from placement"
  source [need [setting CLOCK_RC]]
  estimate_parasitics -placement
}

set unit [sta::unit_scale time]
set failures 0
puts "clock arrival at register and macro clock pins, from the clock port:"
puts [format "%-9s %-3s %6s %9s %9s %9s %8s %8s %9s" \
  clock "" sinks "min ps" "mean ps" "max ps" "skew ps" "ports" "spread ps"]

foreach {clock patterns} $port_groups {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    puts "FAIL clock_report: no clock $clock in the constraints"
    exit 1
  }
  set period [expr {[get_property $clock_object period] / $unit * 1e-12}]

  # insertion delay and skew over every sink
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock"] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] / $unit * 1e-12}]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock_report: clock $clock reaches no register"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # spread at the registers of the clock's ports, clock gates aside
  set is_register {}
  foreach cell [all_registers -cells -clock $clock] {
    dict set is_register [get_full_name $cell] 1
  }
  set registers {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {$ports eq ""} {
      puts "FAIL clock_report: no port matches $pattern"
      exit 1
    }
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set ends {}
    if {$inputs ne ""} {
      set ends [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
    }
    if {$outputs ne ""} {
      lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
    }
    foreach end $ends {
      if {[sta::object_type $end] eq "Pin"} {
        set cell [get_cells -of_objects $end]
        if {[dict exists $is_register [get_full_name $cell]]} {
          lappend registers $cell
        }
      }
    }
  }
  set port_arrivals {}
  set port_pins {}
  foreach cell [lsort -unique $registers] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set arrival [expr {[get_property $pin arrival_max_rise] / $unit * 1e-12}]
      lappend port_arrivals $arrival
      lappend port_pins [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $port_arrivals] == 0} {
    puts "FAIL clock_report: no register on the ports of $clock"
    exit 1
  }
  set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  set deviation 0.0
  foreach arrival $port_arrivals {
    set deviation [expr {max($deviation, abs($arrival - $port_mean))}]
  }
  set limit [expr {$port_share * $period}]
  puts [format "%-9s %-3s %6d %9.1f %9.1f %9.1f %8.1f %8d %9.1f" $clock $corner [llength $arrivals] \
    $earliest $mean $latest [expr {$latest - $earliest}] [llength $port_arrivals] $deviation]
  foreach item [lrange [lsort -real -decreasing -index 1 [lmap item $port_pins {
      list [lindex $item 0] [expr {abs([lindex $item 1] - $port_mean)}]}]] 0 2] {
    puts [format "  %7.1f ps from the mean at %s" [lindex $item 1] [lindex $item 0]]
  }
  if {$deviation > $limit} {
    puts [format "  port registers of %s stand %.1f ps from their mean, over %.1f ps (5%% of %.1f ps)" \
      $clock $deviation $limit $period]
    incr failures
  } else {
    puts [format "  port registers of %s within %.1f ps of their mean, limit %.1f ps" $clock $deviation $limit]
  }
}

# Report each register file's gated read and write clocks
# A read and a write of one address at one edge meet at two gated pins,
# so their arrivals are listed against each other and the registers' mean.
set macro_pairs 0
set pair_skew 0.0
set pair_worst ""
set macro_arrivals {}
set macro_lines {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set name [get_full_name $cell]
  set read_pin [get_pins -quiet $name/rclk]
  set write_pin [get_pins -quiet $name/wclk]
  if {$read_pin eq "" || $write_pin eq ""} {
    puts "FAIL clock_report: register file $name has no rclk or wclk pin"
    exit 1
  }
  set read_arrival [get_property $read_pin arrival_max_rise]
  set write_arrival [get_property $write_pin arrival_max_rise]
  if {$read_arrival eq "" || $write_arrival eq "" || $read_arrival eq "INF" || $write_arrival eq "INF"} {
    puts "FAIL clock_report: register file $name has a clock pin with no arrival"
    exit 1
  }
  set read_arrival [expr {$read_arrival / $unit * 1e-12}]
  set write_arrival [expr {$write_arrival / $unit * 1e-12}]
  lappend macro_arrivals $read_arrival $write_arrival
  lappend macro_lines [format "  %-58s read %6.1f ps, write %6.1f ps" $name $read_arrival $write_arrival]
  incr macro_pairs
  if {abs($read_arrival - $write_arrival) >= $pair_skew} {
    set pair_skew [expr {abs($read_arrival - $write_arrival)}]
    set pair_worst $name
  }
}
if {$macro_pairs == 0} {
  puts "FAIL clock_report: no register file in the layout"
  exit 1
}
set macro_sorted [lsort -real $macro_arrivals]
puts [format "register files: %d, clock pins from %.1f to %.1f ps, read and write clocks of one macro at most %.1f ps apart (%s)" \
  $macro_pairs [lindex $macro_sorted 0] [lindex $macro_sorted end] $pair_skew $pair_worst]
puts [join [lsort $macro_lines] "\n"]

# pairwise skew as the timer reports it
# It counts clock gates' enable checks and the setup uncertainty, which the
# table above leaves out.
puts "timer's worst setup skew, clock gates and uncertainty included:"
report_clock_skew -setup

if {$failures} {
  puts "FAIL clock_report: $corner, port register arrival over 5% of the period on $failures clocks"
  exit 1
}
puts "PASS clock_report: $corner, port register arrival within 5% of the period on every clock"
exit 0
