# Stage figures

proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}

# Count cells, area and threshold flavours, fill and taps aside
proc cell_figures {} {
  set block [ord::get_db_block]
  set count 0
  set slvt 0
  set area 0.0
  set taps 0
  set fill 0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
    if {[physical_only $master]} { incr fill; continue }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  dict create cells $count area_um2 [format %.1f $area] taps $taps fill $fill \
    slvt_pct [format %.1f [expr {$count ? 100.0 * $slvt / $count : 0}]]
}

# Names of the macro instances
proc macro_names {} {
  if {![info exists ::macro_names]} {
    set ::macro_names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} { dict set ::macro_names [$inst getName] 1 }
    }
  }
  return $::macro_names
}

# Rising-edge clock arrival at a pin, midway between early and late
proc pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Latency spread of a clock at each corner, macros and port registers apart
proc clock_figures {clock ports_in ports_out} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists [macro_names] [get_full_name [$pin instance]]]} continue
    lappend registers $pin
  }
  if {![llength $registers]} { return {} }

  set port_cells {}
  set cells {}
  if {[llength $ports_in]} {
    lappend cells {*}[get_fanout -from $ports_in -endpoints_only -only_cells]
  }
  if {[llength $ports_out]} {
    lappend cells {*}[get_fanin -to $ports_out -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set port_cells $name 1 }
  }

  set figures {}
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    set latencies {}
    set port_latencies {}
    foreach pin $registers {
      set latency [pin_latency $pin $clock $corner]
      if {$latency eq ""} continue
      lappend latencies $latency
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend port_latencies $latency
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set port_off 0.0
    foreach latency $port_latencies {
      set port_off [expr {max($port_off, abs($latency - $mean))}]
    }
    dict set figures $corner [dict create registers [llength $latencies] \
      min [format %.1f [tcl::mathfunc::min {*}$latencies]] \
      mean [format %.1f $mean] \
      max [format %.1f [tcl::mathfunc::max {*}$latencies]] \
      port_registers [llength $port_latencies] port_offset [format %.1f $port_off]]
  }
  return $figures
}

# Worst clock-pin slew of the registers and macros at one corner
proc clock_pin_slew {corner} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
        set where [get_full_name $pin]
      }
    }
  }
  list $worst $where
}

# Write the figures of a stage to its report and the log
proc report_stage {stage} {
  set file [open $::env(REPORT_DIR)/$stage.figures w]
  set lines {}
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    lappend lines [format "%-6s setup wns %9.1f tns %11.1f   hold wns %8.1f tns %9.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  dict for {key value} [cell_figures] { lappend lines "$key $value" }
  foreach line $lines {
    puts $file $line
    puts "stage: $stage $line"
  }
  close $file
}

# Write the clock figures of a stage
proc report_clocks {stage} {
  set file [open $::env(REPORT_DIR)/$stage.clocks w]
  foreach {clock inputs outputs} $::env(PORT_GROUPS) {
    set figures [clock_figures $clock [get_ports -quiet $inputs] [get_ports -quiet $outputs]]
    dict for {corner values} $figures {
      set line "$clock $corner [join $values]"
      puts $file $line
      puts "stage: $stage $line"
    }
  }
  set corner [get_name [lindex [get_scenes] 0]]
  set macro_latencies {}
  foreach name [dict keys [macro_names]] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      lappend macro_latencies [pin_latency $pin $clock $corner]
    }
  }
  if {[llength $macro_latencies]} {
    set line "macros $corner pins [llength $macro_latencies] min [format %.1f [tcl::mathfunc::min {*}$macro_latencies]] max [format %.1f [tcl::mathfunc::max {*}$macro_latencies]]"
    puts $file $line
    puts "stage: $stage $line"
  }
  if {"TT" in [lmap scene [get_scenes] {get_name $scene}]} {
    lassign [clock_pin_slew TT] slew pin
    puts $file "clock_pin_slew TT $slew $pin"
    puts "stage: $stage clock pin slew at TT $slew ps ($pin)"
  }
  report_clock_skew > $::env(REPORT_DIR)/$stage.skew
  close $file
}

# Write the worst paths of a stage
proc report_paths {stage} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -format full_clock > $::env(REPORT_DIR)/$stage.setup
  report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORT_DIR)/$stage.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/$stage.limits
}

# Count the router's violations in the wiring, and report those in fixed metal
# Fixed metal (the grid, macros, and a port's pin against the notch's
# obstruction) is nothing the router can move: its violations are counted and
# reported, and only those of the wiring stop a stage.
proc router_violations {drc_file} {
  drt::check_drc -output_file $drc_file
  set counts [dict create wiring 0 fixed 0]
  set stream [open $drc_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    set signals 0
    foreach source $sources {
      lassign [split $source :] type name
      if {$type eq "net" && $name ni {VDD VSS}} { incr signals }
    }
    set against_notch [expr {$signals == 1 && [regexp {obstruction:} $sources] && ![regexp {inst:} $sources]}]
    dict incr counts [expr {$signals == 0 || $against_notch ? "fixed" : "wiring"}]
  }
  close $stream
  stage_note "router violations: [dict get $counts wiring] in the wiring, [dict get $counts fixed] in fixed metal"
  return [dict get $counts wiring]
}
