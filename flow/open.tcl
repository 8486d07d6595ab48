# Back-end session set-up

source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/report.tcl
set build $::env(STAGE_DIR)
set sdc_func $::env(SDC_FUNC)
set sdc_shift $::env(SDC_SHIFT)
file mkdir $::env(REPORT_DIR)

# Run a tool hook if the hook file defines it
proc stage_hook {name} {
  if {![info exists ::env(STAGE_HOOKS)] || $::env(STAGE_HOOKS) eq ""} return
  if {![info exists ::stage_hooks_read]} {
    set ::stage_hooks_read 1
    source $::env(STAGE_HOOKS)
  }
  if {[info commands hook_$name] ne ""} { hook_$name }
}

# Print a progress line
proc stage_note {text} {
  puts "stage: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the libraries by corner
# The slow list is the synthesis one; the typical and fast lists follow it
# file for file, and the macro's typical view serves every corner.
set corner_libs(SS) $slow_libs
set corner_libs(TT) [string map {_SS_ _TT_} $slow_libs]
set corner_libs(FF) [string map {_SS_ _FF_} $slow_libs]
set corners $::env(STAGE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Open the previous stage
stage_note "reading $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)

# Read both modes' constraints
# Shift mode is timed at the fast corner alone, for hold on the scan paths;
# its 10 ns period leaves setup nothing to find.
proc read_constraints {} {
  if {$::env(STAGE_SHIFT)} {
    set_mode shift
    read_sdc -mode shift $::sdc_shift
    if {"shift_FF" ni [lmap scene [get_scenes] {get_name $scene}]} {
      set names {}
      foreach lib [get_libs *] {
        set name [get_name $lib]
        if {[string match *_FF_* $name] || ![string match *_??_* $name]} { lappend names $name }
      }
      define_scene shift_FF -mode shift -liberty [lsort -unique $names]
    }
    set_mode func
  }
  read_sdc -mode func $::sdc_func
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
set_mode func
read_constraints

# Set wire values, layers and cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
stage_hook after_wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
stage_hook after_sdc

# Keep repairs off SLVT cells once their share nears the specification's 25%
set slvt_ceiling_pct 23.0
proc limit_slvt {} {
  set share [dict get [cell_figures] slvt_pct]
  if {$share >= $::slvt_ceiling_pct} {
    set_dont_use [get_lib_cells *_SL]
    stage_note "SLVT cells at $share%, kept out of repair"
  }
}

# Return SLVT cells with the most setup slack to LVT until the share is under the ceiling
# Setup repair swaps flavours freely, so it can carry the share past the limit.
proc recover_slvt {} {
  set figures [cell_figures]
  set excess [expr {int(ceil(([dict get $figures slvt_pct] - $::slvt_ceiling_pct) * [dict get $figures cells] / 100.0))}]
  if {$excess <= 0} return
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master]} continue
    set twin [get_lib_cells -quiet [string range $master 0 end-2]L]
    if {$twin eq ""} continue
    set slack ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq "" || $slack < 40} continue
    lappend candidates [list $slack $inst [string range $master 0 end-2]L]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    lassign $entry slack inst twin
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $twin] 0]
    incr swapped
  }
  stage_note "returned $swapped SLVT cells to LVT, SLVT now [dict get [cell_figures] slvt_pct]%"
}
