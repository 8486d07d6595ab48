# Supply feed check: every rail fed from a strap that a chip strap can take

source $::env(FEED_SETTINGS)
set def_file $::env(FEED_DEF)
set failures {}

# Read the layout
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
if {[catch {read_def $def_file} message]} { puts "FAIL supply_feed: $def_file does not read: $message"; exit 1 }
puts "supply feed: $def_file"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer M9]
set width [expr {round($strap_width * $dbu)}]

# Give the top layers the extraction rules' resistance, which the platform leaves out
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Take away every top-layer supply shape narrower than a strap, with the cuts under it
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { puts "FAIL supply_feed: no net $net_name"; exit 1 }
  set narrow {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && min([$box getDX], [$box getDY]) < $width} {
        lappend narrow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
      }
    }
  }
  set cuts 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[$via getTopLayer] ne $top_layer} continue
      foreach rect $narrow {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr cuts
          break
        }
      }
    }
  }
  set shown [lmap rect [lrange $narrow 0 2] { format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $rect { expr {$value / double($dbu)} }] }]
  puts "supply feed: $net_name: [llength $narrow] shapes on M9 narrower than $strap_width um taken away[expr {[llength $shown] ? " [join $shown]" : ""}], with $cuts via arrays under them"

  # Check that every shape and cell of the net still reaches the rest
  set error_file [file join $::env(FEED_DIR) $net_name.rpt]
  if {[catch {check_power_grid -net $net_name -error_file $error_file} connected] || !$connected} {
    lappend failures $net_name
    set stream [open $error_file]
    set cells [lsort -unique [regexp -all -inline {inst:\S+} [read $stream]]]
    close $stream
    set logic [lsearch -all -inline -not -regexp $cells {inst:(FILLER|TAP|DECAP|PHY)}]
    puts "supply feed: $net_name: [llength $cells] cells cut off from its straps, [llength $logic] of them neither fill nor taps, such as [lrange [string map {inst: {}} $logic] 0 3]; list in $error_file"
  } else {
    puts "supply feed: $net_name: every shape and cell reaches a strap"
  }
}

if {[llength $failures]} {
  puts "FAIL supply_feed: [join $failures { and }] fed only through shapes that no chip strap can take"
  exit 1
}
puts "PASS supply_feed: every rail of VDD and VSS fed from a strap of $strap_width um"
