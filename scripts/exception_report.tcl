# Endpoints of each timing exception in one mode

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL exception_report: $name is not set"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    puts "FAIL exception_report: missing file $path"
    exit 1
  }
  return $path
}

set mode [setting EXCEPTION_MODE]

# read the layout and the slow views
foreach lef [setting EXCEPTION_LEFS] {
  read_lef [need $lef]
}
foreach lib [setting EXCEPTION_LIBERTY] {
  read_liberty [need $lib]
}
set def [need [setting EXCEPTION_DEF]]
puts "reading $def"
read_def $def

# find the exceptions in the constraints' text
set sdc [need [setting EXCEPTION_SDC]]
set handle [open $sdc]
set text [read $handle]
close $handle
set exceptions {}
set command ""
set number 0
foreach line [split $text \n] {
  incr number
  if {$command eq ""} { set start $number }
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_case_analysis)\s+(.*)$} \
      [string trim $command] -> name rest]} {
    lappend exceptions [list $name $rest $start]
  }
  set command ""
}

# read the constraints
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "[llength $exceptions] exceptions in $sdc"

# resolve each exception's objects as the constraints left them
# An exception inside a loop or a procedure is not seen here, and one whose
# words fail to resolve stops the report.
set exceptions [lmap item $exceptions {
  lassign $item command rest line
  if {[catch {uplevel #0 "list $rest"} arguments]} {
    puts "FAIL exception_report: line $line does not resolve: $arguments"
    exit 1
  }
  list $command $arguments $line
}]

# hold the scan flops instead of the port in shift mode
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# with the port held every gated register would be unclocked. The flops' own
# SE pins select the same shift path.
foreach item $exceptions {
  lassign $item command arguments
  if {$command eq "set_case_analysis" && [lindex $arguments 0] eq "1"} {
    unset_case_analysis {*}[lrange $arguments 1 end]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    puts "shift enable held at the scan flops' SE pins"
  }
}

# Drop an exception's value and options, keeping what selects its paths
proc path_filter {arguments} {
  set filter {}
  set keep 0
  foreach word $arguments {
    if {$keep} {
      lappend filter $word
      set keep 0
    } elseif {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend filter $word
      set keep 1
    }
  }
  return $filter
}

# Count the endpoints of the timing paths that a filter selects, by pin kind
proc endpoints {side filter} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$filter]
  set ends {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set kind port
    if {![$end is_top_level_port]} {
      set kind [get_property $end lib_pin_name]
    }
    dict set ends [get_full_name $end] $kind
  }
  set kinds {}
  foreach kind [dict values $ends] { dict incr kinds $kind }
  return [list [dict size $ends] $kinds]
}

# Name the objects of a filter briefly
proc describe {filter} {
  set words {}
  foreach {option objects} $filter {
    set names {}
    foreach object [join $objects] {
      if {[catch {get_full_name $object} name]} { set name [get_name $object] }
      lappend names [regsub {\[[0-9]+\]$} $name {*}]
    }
    set names [lsort -unique $names]
    lappend words "[string trimleft $option -] [join $names { }]"
  }
  return [join $words ", "]
}

# count the endpoints of every exception
set total 0
set failures 0
puts [format "%-4s %-5s %-20s %-12s %9s  %-16s %s" $mode line command kind endpoints "ends on" covers]
foreach item $exceptions {
  lassign $item command arguments line
  set kind ""
  switch -- $command {
    set_case_analysis {
      set value [lindex $arguments 0]
      set objects [lindex $arguments 1]
      set kind "held $value"
      set count [llength [get_fanout -from $objects -endpoints_only -flat -trace_arcs all]]
      set covers [join [lmap object $objects { get_full_name $object }] " "]
      puts [format "%-4s %5s %-20s %-12s %9d  %-16s %s" $mode $line $command $kind $count "pins reached" $covers]
      continue
    }
    set_max_delay - set_min_delay {
      set kind [expr {$command eq "set_max_delay" ? "max" : "min"}]
      set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
    }
    set_false_path - set_multicycle_path {
      if {"-hold" in $arguments} {
        set kind hold
        set side max
      } elseif {"-setup" in $arguments} {
        set kind setup
        set side min
      } elseif {$command eq "set_multicycle_path"} {
        set kind both
        set side max
      } else {
        puts "FAIL exception_report: a full false path at line $line removes its paths, so they cannot be counted"
        incr failures
        continue
      }
    }
  }
  set filter [path_filter $arguments]
  lassign [endpoints $side $filter] count kinds
  if {$count == 0} {
    puts "exception at line $line matches no timing path"
    incr failures
  }
  incr total $count
  puts [format "%-4s %5s %-20s %-12s %9d  %-16s %s" $mode $line $command $kind $count \
    [join [lsort -stride 2 -index 0 $kinds] " "] [describe $filter]]
}
puts "$mode: [llength $exceptions] exceptions, $total endpoints under path exceptions"
if {$failures} {
  puts "FAIL exception_report: $mode, exceptions that match no path or cannot be counted: $failures"
  exit 1
}
puts "PASS exception_report: $mode"
exit 0
