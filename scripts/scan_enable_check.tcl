# Scan enable settling at SS

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL scan_enable_check: $name is not set"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    puts "FAIL scan_enable_check: missing file $path"
    exit 1
  }
  return $path
}

set settle [setting SCAN_ENABLE_SETTLE]
if {![string is double -strict $settle] || $settle <= 0} {
  puts "FAIL scan_enable_check: settle time '$settle' is not a positive number of ps"
  exit 1
}
set spef [setting SCAN_ENABLE_SPEF]
if {$spef eq "none"} {
  puts "FAIL scan_enable_check: no extracted parasitics of the final layout"
  exit 1
}

# read the layout and the slow views
foreach lef [setting SCAN_ENABLE_LEFS] {
  read_lef [need $lef]
}
foreach lib [setting SCAN_ENABLE_LIBERTY] {
  read_liberty [need $lib]
}
set def [need [setting SCAN_ENABLE_DEF]]
puts "reading $def"
read_def $def
set clock_tree_built 1
foreach sdc [setting SCAN_ENABLE_SDC] {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]
puts "parasitics from [need $spef]"
read_spef $spef

# time scan_en as data from its port
# Both modes hold scan_en by case analysis, which leaves its tree untimed.
# Lift it and start the port at time 0, so that each arrival is the settling
# time behind a change at the pin.
if {[get_ports -quiet scan_en] eq ""} {
  puts "FAIL scan_enable_check: no port scan_en"
  exit 1
}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

# collect the enable pins of scan flops and clock gates
# Spare flops stand outside the chains with SE tied low, so they are counted apart.
set spare_flops [get_cells -quiet -filter "ref_name =~ SDFH* && full_name =~ spare_*"]
set flop_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* && full_name !~ spare_*"] \
  -filter "lib_pin_name == SE"]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
puts "enable pins: [llength $flop_pins] on scan flops, [llength $gate_pins] on clock gates, [llength $spare_flops] spare flops apart"
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  puts "FAIL scan_enable_check: no scan flop or no clock gate enable found"
  exit 1
}

# check that scan_en is the only source of the tree
set sources [lsort -unique [lmap pin [get_fanin -to [concat $flop_pins $gate_pins] -startpoints_only -flat] {
  get_full_name $pin
}]]
set strangers [lsearch -all -inline -not -exact $sources scan_en]
if {$strangers ne ""} {
  puts "sources other than scan_en: [llength $strangers], first [lindex $strangers 0]"
}

# measure the latest arrival at each pin
set unit [sta::unit_scale time]
set rows {}
set missing {}
foreach {kind pins} [list flop $flop_pins gate $gate_pins] {
  foreach pin $pins {
    set worst ""
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {![string is double -strict $value] || abs($value) > 1e20} continue
      set value [expr {$value / $unit * 1e-12}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
    if {$worst eq ""} {
      lappend missing [get_full_name $pin]
    } else {
      lappend rows [list [get_full_name $pin] $kind $worst]
    }
  }
}
set rows [lsort -real -decreasing -index 2 $rows]

# write every pin's arrival
set report [setting SCAN_ENABLE_REPORT scan_enable.txt]
set out [open $report w]
puts $out [format "%-10s %-6s %s" "arrival ps" kind pin]
foreach row $rows {
  puts $out [format "%10.1f %-6s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
foreach pin $missing {
  puts $out [format "%10s %-6s %s" none "" $pin]
}
close $out
puts "arrival at every pin in $report"

# summarize against the settle time
puts [format "scan_en arrival at SS, settle time %.1f ps:" $settle]
foreach kind {flop gate} {
  set arrivals [lmap row $rows { if {[lindex $row 1] ne $kind} continue; lindex $row 2 }]
  if {[llength $arrivals] == 0} continue
  set sorted [lsort -real $arrivals]
  puts [format "  %-5s %6d pins, %7.1f to %7.1f ps" $kind [llength $arrivals] [lindex $sorted 0] [lindex $sorted end]]
}
foreach row [lrange $rows 0 4] {
  puts [format "  %7.1f ps at %s" [lindex $row 2] [lindex $row 0]]
}
set late [llength [lmap row $rows { if {[lindex $row 2] <= $settle} continue; set row }]]

set failures {}
if {$late} {
  lappend failures "pins later than the settle time: $late"
}
if {[llength $missing]} {
  lappend failures "pins with no arrival: [llength $missing], first [lindex $missing 0]"
}
if {$strangers ne ""} {
  lappend failures "sources other than scan_en: [llength $strangers]"
}
if {[llength $failures]} {
  puts "FAIL scan_enable_check: [join $failures {, }]"
  exit 1
}
puts [format "PASS scan_enable_check: %d enable pins settle within %.1f ps, worst %.1f ps" \
  [llength $rows] $settle [lindex $rows 0 2]]
exit 0
