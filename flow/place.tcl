# Placement

source $::env(FLOW_SETTINGS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} { source $::env(FLOW_HOOKS) }

# Read the libraries and the floorplan
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/2_floorplan.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Keep the revision ties as the netlist has them
# Repair merges, copies and buffers tie cells, and the scan stitch removes
# those that drive nothing. Each revision bit has such a tie, which a
# metal-only change of the revision code connects in place of its twin.
set revision_ties {}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  if {![string match $revision_tie_pattern [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
  lappend revision_ties $inst
}
puts "place: [llength $revision_ties] revision ties kept under dont_touch"

# Place once for the chain order, then stitch the chains
global_placement -density $place_density
source flow/scan_stitch.tcl

# Place for timing on the stitched netlist
global_placement -timing_driven -density $place_density

# Add the spare cells on their lattice, outside the chains
source flow/spares.tcl

# Put each register file's clock gates beside its clock pins
# The timing-driven placement pulls a gate toward its enable logic, up to
# 7 um off the macro, and the tree leaves the wire from gate to pin to the
# placer. Each gate goes just outside the macro's halo, level with its pin;
# the detailed placement then finds it a legal site there.
set units [$block getDbUnitsPerMicron]
set gate_gap [expr {round(($macro_halo + 0.1) * $units)}]
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set macro_box [$inst getBBox]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "place: $pin of [$inst getName] is on no net" }
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "GCLK"} { set gate [$other getInst] }
    }
    if {$gate eq ""} { error "place: $pin of [$inst getName] is driven by no clock gate" }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gate_gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gate_gap}]
    }
    $gate setLocation $x $pin_y
    incr gates_moved
  }
}
puts "place: $gates_moved register-file clock gates moved beside their clock pins"

# Put each revision bit's unused tie beside the one in use
# Global placement leaves a cell without nets wherever it falls, and a change
# of the revision code moves the bit's net from one tie to the other.
set moved 0
foreach inst $revision_ties {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  set name [$inst getName]
  set twin [$block findInst [regsub {u_(high|low)$} $name [expr {[string match *u_high $name] ? "u_low" : "u_high"}]]]
  if {$loads > 0 || $twin eq "NULL"} continue
  lassign [$twin getLocation] x y
  $inst setOrient [$twin getOrient]
  $inst setLocation [expr {$x + [[$twin getMaster] getWidth]}] $y
  incr moved
}
puts "place: $moved unused revision ties moved beside their twins"
estimate_parasitics -placement

# Repair slew, load and fanout; scan_en, which sits under case analysis, needs
# its buffer tree too, and the tool's hook asks for it
if {[info commands hook_repair_design] ne ""} {
  hook_repair_design
} else {
  repair_design
}
detailed_placement
check_placement -verbose

# Let the spares move again in later legalizations, like the cells around them
foreach inst $spare_cells { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

write_db $results/3_place.odb
write_def $results/3_place.def

# Report timing at SS with the derates and uncertainty of the constraints
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 400 -format end -digits 1 > $reports/3_place_setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/3_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# Report the lane paths from the pins to the port registers, and on to the
# front ends beside the banks
report_checks -path_delay max -from [get_ports {lane_*}] -sort_by_slack -group_path_count 24 -format end \
  -digits 1 > $reports/3_place_lanes.rpt
report_checks -path_delay max -from [get_cells ${core_prefix}gen_lane*.port_*] -sort_by_slack -group_path_count 24 -format end \
  -digits 1 >> $reports/3_place_lanes.rpt

# Estimate congestion from a global route
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion -verbose
