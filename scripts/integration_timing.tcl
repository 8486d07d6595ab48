# Integration trial: parent wire delay at SS

proc fail {reason} {
  puts "FAIL integration_timing: $reason"
  exit 1
}

proc required {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

# Read the trial's settings
foreach name {TRIAL_DIR TRIAL_DESIGN TRIAL_BLOCK_LIB TRIAL_PLATFORM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set trial_dir $::env(TRIAL_DIR)
set design $::env(TRIAL_DESIGN)
set report_path [expr {[info exists ::env(TRIAL_REPORT)] ? $::env(TRIAL_REPORT) : "$trial_dir/wire_delay.rpt"}]
# The trial scales every budget far down once, to see this script fail
set budget_scale [expr {[info exists ::env(TRIAL_BUDGET_SCALE)] ? $::env(TRIAL_BUDGET_SCALE) : 1}]
if {![string is double -strict $budget_scale] || $budget_scale <= 0} { fail "TRIAL_BUDGET_SCALE $budget_scale is no positive number" }
set parent ${design}_parent
set kit_libs [glob -nocomplain $::env(TRIAL_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]
if {[llength $kit_libs] != 1} { fail "expected one INVBUF LVT SS Liberty in the kit, found [llength $kit_libs]" }
set kit_lib [lindex $kit_libs 0]
foreach path [list $::env(TRIAL_BLOCK_LIB) $trial_dir/$parent.v $trial_dir/$parent.spef $trial_dir/cluster_standin.lef] {
  required $path
}

# Write the stand-in's Liberty with the kit driver on every output
set standin_lib $trial_dir/cluster_standin_ss.lib
set generator [file join [file dirname [file normalize [info script]]] integration_standin_lib.py]
if {[catch {exec python3 $generator $kit_lib $trial_dir/cluster_standin.lef $standin_lib} message]} {
  fail "stand-in Liberty: $message"
}
puts $message

# Read the models, the parent and its parasitics
foreach lib [list $kit_lib $::env(TRIAL_BLOCK_LIB) $standin_lib] {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_verilog $trial_dir/$parent.v; link_design $parent} message]} { fail "cannot link $parent: $message" }
if {[catch {read_spef $trial_dir/$parent.spef} message] || !$message} { fail "cannot read $parent.spef: $message" }
set_cmd_units -time ps -capacitance fF

# Drive and load the parent's ports as the block's constraints do
# No clock is defined, so clk and ring_clk are timed as plain wires rather
# than as ideal clock nets with zero slew.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Use the prima calculator for every net
# The default dmp calculator books the driving cell's load-dependent delay on
# an input port's wire arc, so port nets would not compare with the stand-in's.
set_delay_calculator prima

# Check that every net has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated} $annotation]} {
  fail "nets without parasitics:[join [lrange [split [string trim $annotation] \n] 0 8] { }]"
}

# Assign each net to one class
set classes {
  lanes   {^lane_(valid|data)\[\d+\]$|^lane_marker$}  245   "lanes and marker"
  stream  {^out_}                                     345   "cluster stream"
  ring    {^ring_(in|out)_}                           2250  "ring"
  scan    {^scan_(in|out)(\[\d+\])?$|^scan_en$}       {}    "scan"
  clock   {^(clk|ring_clk)$}                          {}    "clock"
  reset   {^(rst_n|ring_rst_n)$}                      {}    "resets"
}
set scene [sta::cmd_scene]
set net_count 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  set matches {}
  foreach {class pattern budget title} $classes {
    if {[regexp $pattern $name]} { lappend matches $class }
  }
  if {[llength $matches] != 1} { fail "net $name falls in [llength $matches] classes ($matches)" }
  set class [lindex $matches 0]

  # Measure the worst wire arc from the driver to each load
  set drivers {}
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} { lappend drivers $pin }
    if {[$pin is_load]} { lappend loads [get_full_name $pin] }
  }
  $pins finish
  if {[llength $drivers] != 1 || ![llength $loads]} {
    fail "net $name has [llength $drivers] drivers and [llength $loads] loads"
  }
  set worst {}
  set edges [[lindex [[lindex $drivers 0] vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire" || [get_full_name [[$edge to] pin]] ni $loads} continue
    foreach arc [$edge timing_arcs] {
      set delay [expr {[$edge arc_delay $arc $scene max] * 1e12}]
      if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
  }
  $edges finish
  if {$worst eq ""} { fail "net $name has no wire arc to its loads" }
  lappend delays($class) [list $name $worst]
  incr net_count
}
puts "integration timing: measured $net_count nets of $parent"

# Tabulate the classes
set lines [list "Wire delay of every $parent net at SS (max, worst of rise and fall, worst load)." \
  "It is the prima delay of the wire arc from the driver pin to the load pin, which is the arrival at the load\
  minus the arrival at the driver." \
  "Ports and stand-in outputs are driven by BUFx2_ASAP7_75t_L, the block's outputs by its own Liberty." ""]
lappend lines [format "%-18s %5s %9s %9s %-22s %9s %7s" Class Nets "Worst ps" "Mean ps" "Worst net" "Budget ps" Share]
set failures {}
foreach {class pattern budget title} $classes {
  if {![info exists delays($class)]} { fail "no net of class $title" }
  set sorted [lsort -real -decreasing -index 1 $delays($class)]
  lassign [lindex $sorted 0] worst_net worst
  set total 0.0
  foreach entry $sorted { set total [expr {$total + [lindex $entry 1]}] }
  set mean [expr {$total / [llength $sorted]}]
  set share -
  if {$budget ne ""} {
    set budget [format %g [expr {$budget * $budget_scale}]]
    set share [format %.3f%% [expr {100.0 * $worst / $budget}]]
    set shares($class) $share
    if {$worst > $budget} { lappend failures "$title worst wire $worst_net takes $share of $budget ps" }
  }
  lappend lines [format "%-18s %5d %9.3f %9.3f %-22s %9s %7s" $title [llength $sorted] $worst $mean $worst_net \
    [expr {$budget eq "" ? "-" : $budget}] $share]
}
set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "integration timing: wrote $report_path"

foreach failure $failures { puts "integration timing: over budget: $failure" }
if {[llength $failures]} { fail "[llength $failures] classes over budget, first [lindex $failures 0]" }
puts "PASS integration_timing: $net_count nets of $parent, the worst lane wire takes $shares(lanes) of its budget"
exit 0
