# Clock tree

source $::env(FLOW_DIR)/open.tcl

# Nets from a clock net up through buffers to the net that feeds them
proc clock_path_nets {net} {
  set nets [list [$net getName]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} break
    set net $input
    lappend nets [$net getName]
  }
  return $nets
}

# Take the macros' clock pins off their nets
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers, and hold repair would then pay for the difference.
# Each macro gets a leaf buffer of the register tree once that is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    dict lappend macro_clocks [list [$inst getName] [$net getName]] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
stage_note "took the clock pins of [dict size $macro_clocks] macro nets off the tree"

# Build the trees
# Port registers must sit within 30 ps of the mean arrival and clock pins
# within 60 ps of slew at TT, so both limits are set below that at SS.
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set tree_skew 30
set tree_slew 55
stage_note "building the clock trees"
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffer \
  -max_skew $tree_skew \
  -max_slew $tree_slew
stage_hook after_tree

# Find the leaf buffers of the register trees
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists [macro_names] [get_full_name [$pin instance]]]} continue
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  dict set leaves [$net getName] [list $buffer [clock_path_nets $net]]
}

# Give each macro a buffer beside the nearest leaf buffer of its clock
set index 0
set macro_buffers {}
dict for {key pins} $macro_clocks {
  lassign $key name root
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
  set best ""
  set best_distance 0
  dict for {leaf entry} $leaves {
    lassign $entry buffer nets
    if {$root ni $nets} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set feed [$block findNet $root]
    set master $tree_buffer
  } else {
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    set master [[$best getMaster] getName]
  }
  set loads {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
    lappend loads [get_pins $name/$pin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set place [list [expr {($x + $side * 2 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location $place \
    -buffer_name macro_clock_$index -net_name macro_clock_$index]
  if {$best ne ""} {
    lappend macro_buffers [list $buffer [lindex $loads 0] $best]
  }
  incr index
}
stage_note "gave $index macro clock nets a leaf buffer"

# Size and feed each macro's buffer to match the arrival at its neighbours
# A macro's clock pins load its buffer about twice as much as a leaf's
# registers do, so the tree's own cell on the leaf's feed clocks it late and
# costs hold. A feed one level up is tried as well, though never the clock
# port's own net, whose outside driver is weak.
set macro_buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_corner [lindex $corners 0]
foreach entry $macro_buffers {
  lassign $entry buffer macro_pin leaf
  set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
  set latencies {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend latencies [pin_latency $pin $clock $tree_corner]
  }
  set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set feeds [list [$input getNet]]
  set driver [[$input getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL" && [string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      lappend feeds $upper
    }
  }
  set best_gap ""
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach cell $macro_buffer_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set gap [expr {[pin_latency $macro_pin $clock $tree_corner] - $target}]
      if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
        set best [list $feed $cell]
        set best_gap $gap
      }
    }
  }
  lassign $best feed cell
  $input disconnect
  $input connect $feed
  replace_cell $buffer $cell
  stage_note "[get_full_name $buffer] is $cell on [$feed getName], [format %+.1f $best_gap] ps from its neighbours"
}
estimate_parasitics -placement

# Time the built tree with port budgets against its mean arrival
set ::clock_tree_built 1
read_constraints
stage_hook after_sdc
estimate_parasitics -placement
report_clocks 4_cts_tree
report_stage 4_cts_tree

# Repair limits, setup and hold
# Hold is repaired with LVT cells alone, which are slower and spare the SLVT
# budget. It gets a margin because the block's hold reads a few picoseconds worse
# in flat timing at the top than alone.
set setup_margin 5
set hold_margin 10
stage_note "repairing"
repair_design
limit_slvt
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells *_SL]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

# Save the stage
estimate_parasitics -placement
report_clocks 4_cts
report_stage 4_cts
report_paths 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
stage_note "wrote $build/4_cts.odb"
