# Setup or hold slack of a layout by path class, at one corner
#
# Reads the layout, one corner's Liberty, its parasitics and the functional
# constraints, and sorts every clk endpoint with slack under CLASS_SLACK_MAX
# (ps) into the classes of the specification's timing budget, by its start
# and end point. For each class it prints the worst slack, the count of
# endpoints under the bound and under zero, and the worst path's ends.
# Environment: CLASS_LEFS, CLASS_LIBERTY, CLASS_DEF, CLASS_SDC, CLASS_SPEF
# (a file, or 'none' to estimate from placement with CLASS_RC), CLASS_CORNER
# (a label), CLASS_DELAY (max or min), CLASS_SLACK_MAX (ps), CLASS_PREFIX
# (the level's core prefix, which may be empty).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL timing_classes: $name is not set"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    puts "FAIL timing_classes: missing file $path"
    exit 1
  }
  return $path
}

set corner [setting CLASS_CORNER]
set delay [setting CLASS_DELAY]
if {$delay ni {max min}} {
  puts "FAIL timing_classes: CLASS_DELAY is max or min, not $delay"
  exit 1
}
set slack_max [setting CLASS_SLACK_MAX 50]

foreach lef [setting CLASS_LEFS] {
  read_lef [need $lef]
}
foreach lib [setting CLASS_LIBERTY] {
  read_liberty [need $lib]
}
read_def [need [setting CLASS_DEF]]
set clock_tree_built 1
foreach sdc [setting CLASS_SDC] {
  read_sdc [need $sdc]
}
set_propagated_clock [all_clocks]
set spef [setting CLASS_SPEF none]
if {$spef ne "none"} {
  read_spef [need $spef]
  set parasitics "extracted ([file tail $spef])"
} else {
  source [need [setting CLASS_RC]]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Classes in the order in which they are tried; the first match takes the
# endpoint. Each entry: name, start patterns, end patterns ("*" for any).
set classes {
  ports {lane_* ring_in* scan_in* rst_n} {out_* ring_out*}
  gate_enables {*} {*gate*/ENA *u_*gate*/ENA}
  divider {u_reduce.u_divider* u_fit.u_divider*} {u_reduce.u_divider* u_fit.u_divider*}
  reduction {u_reduce.*} {u_reduce.*}
  product {*} {gen_lane*.stage1_product* gen_lane*.stage2_product*}
  bank_read {*} {gen_lane*.read_word*}
  accumulate {*} {gen_lane*.u_bank.u_macro/wdata_in* gen_lane*.u_bank.u_macro/w* gen_lane*.forward1_*}
  lane_other {gen_lane*} {gen_lane*}
  fit {u_fit.*} {u_fit.*}
  rest {*} {*}
}

# Put the core prefix of a wrapper level, empty for tpf, before every
# instance pattern that does not start with a wildcard
if {![info exists ::env(CLASS_PREFIX)]} {
  puts "FAIL timing_classes: CLASS_PREFIX is not set"
  exit 1
}
set prefix $::env(CLASS_PREFIX)
set classes [concat {*}[lmap {class starts ends} $classes {
  if {$class ne "ports"} {
    set starts [lmap pattern $starts {expr {[string match {\**} $pattern] ? $pattern : "$prefix$pattern"}}]
    set ends [lmap pattern $ends {expr {[string match {\**} $pattern] ? $pattern : "$prefix$pattern"}}]
  }
  list $class $starts $ends
}]]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The port class takes a path that starts or ends at a port; the others
# need a match at either end, except rest, which takes all.
proc classify {start end} {
  foreach {class starts ends} $::classes {
    if {$class eq "ports"} {
      if {[matches $start $starts] || [matches $end $ends]} { return $class }
    } elseif {$starts eq "*" || $ends eq "*"} {
      if {[matches $start $starts] && [matches $end $ends]} { return $class }
    } elseif {[matches $start $starts] || [matches $end $ends]} {
      return $class
    }
  }
  return rest
}

set unit [sta::unit_scale time]
set bound [expr {$slack_max * 1e-12 / $unit}]
set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bound -sort_by_slack]

foreach {class starts stops} $classes {
  set worst($class) ""
  set count($class) 0
  set failing($class) 0
}
foreach path_end $ends {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_clock [get_property $path_end endpoint_clock]
  if {$end_clock eq "" || [get_name $end_clock] ne "clk"} {
    continue
  }
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set slack [expr {[get_property $path_end slack] * $unit / 1e-12}]
  set class [classify $start_name $end_name]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$worst($class) eq ""} {
    set worst($class) [list $slack $start_name $end_name]
  }
}

puts "timing classes: $corner, [expr {$delay eq "max" ? "setup" : "hold"}], clk endpoints under $slack_max ps, parasitics $parasitics"
puts [format "%-13s %9s %8s %8s  %s" class "worst ps" "< $slack_max" "< 0" "worst path"]
foreach {class starts stops} $classes {
  if {$worst($class) eq ""} {
    puts [format "%-13s %9s %8d %8d" $class "-" 0 0]
  } else {
    lassign $worst($class) slack start end
    puts [format "%-13s %9.1f %8d %8d  %s -> %s" $class $slack $count($class) $failing($class) $start $end]
  }
}
puts "PASS timing_classes: $corner, [llength $ends] endpoints read"
