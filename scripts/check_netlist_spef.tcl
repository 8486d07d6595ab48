# Netlist and parasitics check: macros, annotation and port timing at SS

source $::env(VIEWS_SETTINGS)
set failures {}
proc verdict {ok text} {
  puts [expr {$ok ? "  ok    $text" : "  MISS  $text"}]
  if {!$ok} { lappend ::failures $text }
}
proc fail {text} {
  puts "FAIL netlist_spef: $text"
  exit 1
}

# Read the libraries and link the netlist
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set design $::env(VIEWS_DESIGN)
puts "netlist: reading $netlist"
foreach lib $slow_libs { read_liberty $lib }
if {[catch {read_verilog $netlist} message]} { fail "$netlist does not read: $message" }
if {[catch {link_design $design} message]} { fail "$netlist does not link as $design: $message" }

# Count the macros
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set expected $::env(VIEWS_MACROS)
verdict [expr {[llength $macros] == $expected}] "$macro_master macros: [llength $macros], expected $expected"

# Check the parasitics' design and annotation
# A driver with no load has no wire to extract, so only loaded nets must be annotated.
set file [open $spef]
set design_line ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*DESIGN\s+"?([^"]*)"?} $line -> design_line]} break
  if {[string match "*D_NET*" $line]} break
}
close $file
verdict [expr {$design_line eq $design}] "parasitics of design '$design_line'"
puts "netlist: reading $spef"
if {[catch {read_spef $spef} message]} { fail "$spef does not read: $message" }
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation summary from report_parasitic_annotation"
}
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
set nets [llength [get_nets -hierarchical *]]
puts "netlist: $nets nets, $unannotated unannotated drivers, $unloaded of them with no load, $partial partly annotated"
verdict [expr {![llength $loaded]}] "loaded nets without parasitics: [llength $loaded] [lrange $loaded 0 2]"
verdict [expr {$partial == 0}] "partly annotated drivers: $partial"

# Time the port groups with the hand-off constraints, as at sign-off
set sdc $::env(VIEWS_SDC)
puts "netlist: timing the ports with $sdc"
if {[catch {read_sdc $sdc} message]} { fail "$sdc does not read onto the netlist: $message" }
set data_inputs [lmap port [all_inputs] {expr {[get_name $port] in {clk ring_clk} ? [continue] : $port}}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
foreach {pattern direction} {lane_* from out_* to ring_in_* from ring_out_* to} {
  with_output_to_variable text [list report_checks -$direction [get_ports $pattern] -path_delay max -digits 2]
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    verdict 0 "$pattern: no path found"
    continue
  }
  verdict [expr {$slack >= 0}] "$pattern setup slack at SS $slack ps"
}
set worst [sta::worst_slack_cmd max]
puts "netlist: worst setup slack at SS [format %.2f [sta::time_sta_ui $worst]] ps"

if {[llength $failures]} {
  puts "FAIL netlist_spef: [llength $failures] misses in $netlist and $spef: [lindex $failures 0]"
  exit 1
}
puts "PASS netlist_spef: $netlist links with its $expected macros and every loaded net of $spef annotated"
