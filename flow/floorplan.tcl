# Floorplan

source $::env(FLOW_SETTINGS)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the libraries and the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $results/1_synth.v
link_design $design_top
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# Make the L-shaped die and core, with rows in the L only
source $results/2_floorplan_plan.tcl
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros from the plan and fix them
foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep the notch free of wires on every layer
# The polygonal die brings the database's own blockage of the notch, flush
# with its edges, and a lane pin that ends on the outline meets it as a short
# and an end-of-line violation. It is removed on the two pin layers, where
# the notch blockage stands off the edges by their wide-metal spacing. A pin
# end on the outline keeps that spacing, and no wire fits outside the outline.
foreach obstruction [$block getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {[$obstruction isSystemReserved] && $layer in [list $pin_layers_horizontal $pin_layers_vertical]} {
    odb::dbObstruction_destroy $obstruction
  }
}
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
set clearance 0.072
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [ord::microns_to_dbu [expr {$notch_x0 + $clearance}]] [ord::microns_to_dbu [expr {$notch_y0 + $clearance}]] \
      [ord::microns_to_dbu $notch_x1] [ord::microns_to_dbu $notch_y1]
  }
}

# Keep wires on the pin layers a wide-metal space inside the notch's edges
# With the flush blockage gone from the pin layers, the router sees nothing
# between a wire and the outline, which sign-off reads as the notch's edge
# of an obstruction, wide-metal spacing (0.072 um) from every wire. One
# wire of tpf6 ran along the horizontal edge on M4 0.042 um from it. A strip
# one track high along each edge, on the pin layer that runs parallel to it,
# keeps every such wire at least one more track inside. The pins cross the
# other edge's strip on their own layer, which the strips leave free.
set strip 0.048
odb::dbObstruction_create $block [$tech findLayer $pin_layers_horizontal] \
  [ord::microns_to_dbu [expr {$notch_x0 - $strip}]] [ord::microns_to_dbu [expr {$notch_y0 - $strip}]] \
  [ord::microns_to_dbu $notch_x1] [ord::microns_to_dbu $notch_y0]
odb::dbObstruction_create $block [$tech findLayer $pin_layers_vertical] \
  [ord::microns_to_dbu [expr {$notch_x0 - $strip}]] [ord::microns_to_dbu [expr {$notch_y0 - $strip}]] \
  [ord::microns_to_dbu $notch_x0] [ord::microns_to_dbu $notch_y1]

# Cut rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Place the pins
source $results/2_floorplan_pins.tcl

# Swap the flops for their scan twins
source flow/scan_swap.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
