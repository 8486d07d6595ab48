# Hand-off views

source $::env(FLOW_DIR)/open.tcl
set view_dir $::env(VIEW_DIR)
set corner [lindex $corners 0]
set suffix [string tolower $corner]

# Extract once, at the slow session, and reuse the file at the fast one
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$::env(DESIGN).spef
}
read_spef $view_dir/$::env(DESIGN).spef

# Write the timing model of this corner
write_timing_model -corner $corner -library_name $::env(DESIGN)_$suffix $view_dir/$::env(DESIGN)_$suffix.lib
stage_note "wrote $view_dir/$::env(DESIGN)_$suffix.lib"

# Write the abstract, netlist and constraints
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
  write_verilog $view_dir/$::env(DESIGN).v
  write_sdc $view_dir/$::env(DESIGN).sdc
  stage_note "wrote the abstract, netlist and constraints"
}

# Cut the abstract's obstructions down to the L
# The writer blocks the whole bounding box on every layer, notch included,
# which leaves the clustering block no room there. Each obstruction of the
# box's size becomes the two rectangles of the L, below and left of the notch.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]
  set inner {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      set inner [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  if {![llength $inner]} { error "the die has no inner corner to cut the abstract's obstructions to" }
  lassign $inner notch_x notch_y
  set lef $view_dir/$::env(DESIGN).lef
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set cut 0
  set in_obstructions 0
  set text {}
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set in_obstructions 1 } elseif {$word eq "END"} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.0005 && abs($y1 - $height) < 0.0005} {
      lappend text "${indent}RECT  0 0 $x1 $notch_y ;" "${indent}RECT  0 $notch_y $notch_x $y1 ;"
      incr cut
      continue
    }
    lappend text $line
  }
  if {!$cut} { error "the abstract has no obstruction of the die's size to cut to the L" }
  set file [open $lef w]
  puts $file [join $text \n]
  close $file
  stage_note "cut $cut obstructions of the abstract to the L, notch from ($notch_x $notch_y)"
}

# Leave the supply layer and the layers above it unobstructed
# The writer blocks M9 over the whole L, where the layout has nothing but
# the supply straps, which are pins. A chip's grid must then stop at the
# outline, 2 um short of each strap, since M9 is the kit's top routing
# layer and nothing can reach a strap from above. Without the obstruction
# the chip runs its own straps over the block's and out to its ring. Any
# other shape of the block on those layers would need the obstruction back.
if {$corner eq "SS"} {
  set supply_layer M9
  set open_layers [list $supply_layer Pad]
  foreach layer_range [list $signal_layers $clock_layers] {
    if {[string match *$supply_layer* $layer_range]} { error "signal or clock routing reaches $supply_layer" }
  }
  set supply_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stray 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [[$sbox getTechLayer] getName]
        if {$layer ni $open_layers} continue
        set inside 0
        foreach pin $supply_boxes {
          lassign $pin pin_layer x0 y0 x1 y1
          if {$pin_layer eq $layer && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} { incr stray }
      }
    }
  }
  if {$stray} { error "$stray shapes on [join $open_layers { or }] lie outside the supply pins" }
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set text {}
  set in_obstructions 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} { set in_obstructions 1 } elseif {$word eq "END"} { set in_obstructions 0; set dropping 0 }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set dropping [expr {$layer in $open_layers}] }
    if {$dropping} {
      if {[string match RECT* $word]} { incr dropped }
      continue
    }
    lappend text $line
  }
  set file [open $lef w]
  puts $file [join $text \n]
  close $file
  stage_note "left [join $open_layers { and }] unobstructed in the abstract, $dropped obstructions dropped"
}

# Give every port delay as a number
# The constraints time the ports from the clock arrival at a register at the
# mean arrival, which write_sdc keeps as a reference to that inner clock pin,
# and no chip-level view has it. Each such delay is counted from the clock
# port instead, with the arrival that the reference gives at this session's
# corner: late for the maximum delays at SS, where setup is signed off, and
# early for the minimum ones at FF, for hold.
set side [dict get {SS -max FF -min} $corner]
set arrival [dict create]
proc reference_arrival {pin bound} {
  if {![dict exists $::arrival $pin]} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      error "no rising clock arrival at $pin: $text"
    }
    dict set ::arrival $pin [dict create -min $early -max $late]
  }
  dict get $::arrival $pin $bound
}
set sdc $view_dir/$::env(DESIGN).sdc
set file [open $sdc]
set lines [split [read -nonewline $file] \n]
close $file
set resolved 0
set text {}
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) (.*?)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> command direction value clock bound options pin ports] && $bound eq $side} {
    set shift [reference_arrival $pin $bound]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    set line "$command [format %.4f $value] -clock \[get_clocks {$clock}\] $bound $options$ports"
    incr resolved
  }
  lappend text $line
}
if {!$resolved} { error "$sdc has no $side port delay with a reference pin left to count from the clock port" }
set file [open $sdc w]
puts $file [join $text \n]
close $file
stage_note "counted $resolved $side port delays from the clock ports:\
  [join [lmap {pin times} $arrival {format "%s %.1f" $pin [dict get $times $side]}] {, }]"
