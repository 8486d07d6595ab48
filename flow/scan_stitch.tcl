# Scan chain stitching

set block [ord::get_db_block]
set chain_limit 800

# Give the last chain to ring_clk and the others to clk, one a scan port
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} { incr chain_count }
}
set core_chains [expr {$chain_count - 1}]
set ring_chain $core_chains

# Find the clock domain of a flop by tracing its clock net to a port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the scan flops by domain
# A synchronizer's first stage goes into the chain right ahead of its second
# stage, so that it feeds nothing but that flop and never ends a chain.
set units {clk {} ring_clk {}}
# The database may keep the escapes of the netlist's bracketed names.
set sync_stage {^(.*)\.stage([12])(\\?\[[0-9]+\\?\])?\$}
set second_stages {}
foreach inst [$block getInsts] {
  if {[regexp $sync_stage [$inst getName] -> prefix stage index] && $stage == 2} {
    dict set second_stages $prefix.stage1$index $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp $sync_stage $name -> prefix stage index] && $stage == 2} continue
  set members [list $inst]
  if {[regexp $sync_stage $name -> prefix stage index]} {
    if {![dict exists $second_stages $prefix.stage1$index]} { error "scan stitch: $name has no second stage" }
    lappend members [dict get $second_stages $prefix.stage1$index]
  }
  set domain [clock_domain $inst]
  if {![dict exists $units $domain]} { error "scan stitch: $name is clocked from '$domain'" }
  dict lappend units $domain [list {*}[center $inst] $members]
}

# Order a group of flops up its left half and down its right half, so that
# the chain starts and ends at the bottom edge
proc serpentine {group} {
  set sorted [lsort -integer -index 0 $group]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -integer -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $sorted $half end]]
  concat $up $down
}

# Cut the core flops into strips of equal count from left to right, one chain
# each, in the order of the scan pins on the bottom edge
set chains {}
set core_units [lsort -integer -index 0 [dict get $units clk]]
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  dict set chains $chain [serpentine [lrange $core_units $first $last]]
}
dict set chains $ring_chain [serpentine [dict get $units ring_clk]]

# Join an input pin to a net, making a net for an open output
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set stitched 0
dict for {chain order} $chains {
  set flops {}
  foreach unit $order { lappend flops {*}[lindex $unit 2] }
  if {[llength $flops] > $chain_limit} { error "scan stitch: chain $chain holds [llength $flops] flops" }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $flop QN "scan_chain_${chain}_$stitched"]
    incr stitched
  }

  # Drive scan_out from the chain's last flop, through the port buffer that
  # held it low where there is one
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    $port disconnect
    $port connect $net
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} { odb::dbNet_destroy $port_net }
  }
  puts "scan stitch: chain $chain holds [llength $flops] flops"
}

# Remove the tie cells that held scan_out low
# Ties under dont_touch stay, such as the revision bits' ties, half of which
# drive nothing until a metal-only change connects them.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; $iterm disconnect; odb::dbNet_destroy $net }
    }
    puts "scan stitch: removed [$inst getName], which drove nothing"
    odb::dbInst_destroy $inst
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} { error "scan stitch: $stitched of $scan_flops scan flops stitched" }
puts "scan stitch: $stitched flops in [dict size $chains] chains"
