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

# Feed each macro where most of the registers that drive it are clocked
# Sharing their branch of the tree longest keeps the on-chip variation
# between the macro and those registers small. Its write data is held by
# setup and hold alike, so that variation is what it can least afford.
set index 0
set macro_buffers {}
dict for {key pins} $macro_clocks {
  lassign $key name root
  set inst [$block findInst $name]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set feeds {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set register [$block findInst [get_full_name $cell]]
    if {$register eq "NULL" || [dict exists [macro_names] [$register getName]]} continue
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $leaves [$net getName]]} continue
      lassign [dict get $leaves [$net getName]] buffer nets
      if {$root ni $nets} continue
      set feed [[$buffer findITerm A] getNet]
      dict lappend feeds [$feed getName] [get_pins [$register getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![dict size $feeds]} {
    stage_note "$name has no registered inputs on a tree; its clock pins stay on $root"
    foreach pin $pins { [$inst findITerm $pin] connect [$block findNet $root] }
    continue
  }
  set feed ""
  dict for {candidate launchers} $feeds {
    if {$feed eq "" || [llength $launchers] > [llength [dict get $feeds $feed]]} {
      set feed $candidate
    }
  }
  set launchers [lrange [dict get $feeds $feed] 0 199]
  set feed [$block findNet $feed]

  # Give each clock pin its own buffer, whose load is then near a leaf's
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set buffers {}
  set loads {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm connect $feed
    lassign [$iterm getAvgXY] ok px py
    set place [list [expr {($px + $side * 2 * $dbu) / double($dbu)}] [expr {$py / double($dbu)}]]
    lappend loads [get_pins $name/$pin]
    lappend buffers [insert_buffer -buffer_cell $tree_buffer -load_pins [lindex $loads end] -location $place \
      -buffer_name macro_clock_$index -net_name macro_clock_$index]
    incr index
  }
  lappend macro_buffers [list $buffers $loads $launchers]
}
stage_note "gave $index macro clock pins a buffer of their own"

# Size and feed each macro's buffers to match the arrival at those registers
# A feed one level up is tried as well, though never the clock port's own
# net, whose outside driver is weak.
set macro_buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_corner [lindex $corners 0]
foreach entry $macro_buffers {
  lassign $entry buffers macro_pins launchers
  set clock [get_name [lindex [get_property [lindex $macro_pins 0] clocks] 0]]
  set latencies [lmap pin $launchers { pin_latency $pin $clock $tree_corner }]
  set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set inputs [lmap buffer $buffers { [$block findInst [get_full_name $buffer]] findITerm A }]
  set feeds [list [[lindex $inputs 0] getNet]]
  set driver [[lindex $feeds 0] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL" && [string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      lappend feeds $upper
    }
  }
  set best_gap ""
  foreach feed $feeds {
    foreach input $inputs {
      $input disconnect
      $input connect $feed
    }
    foreach cell $macro_buffer_cells {
      foreach buffer $buffers { replace_cell $buffer $cell }
      estimate_parasitics -placement
      set arrivals [lmap pin $macro_pins { pin_latency $pin $clock $tree_corner }]
      set gap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
      if {$best_gap eq "" || abs($gap) < abs($best_gap)} {
        set best [list $feed $cell]
        set best_gap $gap
      }
    }
  }
  lassign $best feed cell
  foreach input $inputs {
    $input disconnect
    $input connect $feed
  }
  foreach buffer $buffers { replace_cell $buffer $cell }
  set name [get_full_name [[lindex $macro_pins 0] instance]]
  stage_note "$name clock buffers are $cell on [$feed getName], [format %+.1f $best_gap] ps from its [llength $launchers] registers"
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
# The second setup repair mends, with LVT cells alone, what the return of
# SLVT cells to LVT cost. Hold is repaired with LVT cells too, which are slower
# and spare the budget. It gets a margin because the block's hold reads a few
# picoseconds worse in flat timing at the top than alone.
set setup_margin 5
set hold_margin 10
stage_note "repairing"
repair_design
limit_slvt
repair_timing -setup -setup_margin $setup_margin
recover_slvt
set_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin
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
