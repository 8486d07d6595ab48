# Mineral-TPF flow settings

# Design
# A level's settings file may source this one and set its own values after
# it; the scripts' readers take the last value of each name.
set design_top tpf
set core_prefix ""
set func_sdc constraints/tpf_func.sdc

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_64x64.lef
set macro_master fakeregfile_64x64
set site asap7sc7p5t

# Liberty at SS, LVT ahead of SLVT and the macro last
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeregfile_64x64.lib

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. The asynchronous flop has none either, scan flops
# and clock gates come only from the scan swap and the wrappers, and the
# smallest drive strengths crowd the pins.
set dont_use_cells {DFFHQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Synthesis
set synth_threads 8

# Floorplan
# The outline is frozen for chip integration: a 1.6:1 die with a notch of 35%
# of its width by 40% of its height, sized once at 56% starting utilization
# on the frozen RTL. The floorplan stops when a netlist starts more than one
# point away from 56%, a change of about 3% of the standard-cell area.
set die_width 208.278
set die_height 130.140
set notch_width 72.900
set notch_height 52.110
set start_utilization 0.56
set start_utilization_tolerance 0.01
# The margin is a macro step, so that macros flush with the bottom edge stand
# on the step too.
set core_margin 2.16
set macro_halo 0.54
# Eight rows, and 45 pitches of the M4 tracks (0.048 um from 0.012 um): the
# macros' M4 pins, 0.108 um above their origin and 0.096 um apart, then lie on
# tracks, which the router needs to reach them.
set macro_y_step 2.16
# Macro rows under the notch: two stacked macros in each column
set notch_macro_rows 2
set port_room 8.0
set column_gap 8.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# Power grid
set rail_width 0.018
# Each net's M9 straps repeat every 3.24 um, less than half of a macro's M4
# pin length after a strap's width, so that two whole straps of each net or
# more cross every macro's pins. With only one, the pins' own M4 carried the
# macro's current for up to 4 um. Under 1 um wide, the straps need only 0.5 um
# of spacing.
set strap_width 0.96
set m9_pitch 3.24
set strap_spacing 0.5
# Space from the notch's inner edge to the nearest strap: the wide-metal
# spacing and 0.1 um
set notch_clearance 1.1
# M8 straps are narrow and run midway between two rails, so that they keep
# clear of the rails' via stacks. Their pitch and place count in rows, from
# the lowest row; the grid script turns them into microns. At 0.07 um a strap
# keeps 0.08 um from the stacks' M8 pads, the spacing that the kit asks for
# beside the 0.1 um ends of a wider strap.
set m8_width 0.07
set m8_spacing 0.08
set m8_pitch_rows 74
set m8_offset_rows 20
# A stack of n cuts has M5 pads (n - 1) pitches and 0.046 um wide, and M7 pads
# (n - 1) pitches and 0.032 um. At 0.1 um no pad of up to seven cuts is an even
# multiple of the layer's minimum width, which the kit forbids on M5 and M7,
# and the V8 cuts keep their 0.057 um spacing.
set stack_cut_pitch 0.1
# Five cuts a layer keep the rails' stacks 0.45 um wide, within the M5 pads'
# 0.48 um limit, which leaves M3, M5 and M7 about the same share of their
# tracks as eight cuts under the former straps of 1.6 um at 5.4 um. Stacks
# across the whole strap closed those layers under every M9 strap, over half
# the core's width, for little gain in drop.
set rail_stack_columns 5
# Seven cuts keep the macros' M7 pads 0.63 um wide, under the kit's 0.64 um;
# across a whole strap they were 0.83 um.
set macro_stack_columns 7
set top_cut_pitch 0.114

# Placement
# A target density well above the utilization keeps the lanes' loops and the
# clip window's fan-out short. Over four draws 0.78 ended between -12 and
# +21 ps of setup slack at placement, where 0.62 and 0.70 fell to -23 and
# -47 ps; global routing stays free of overflow.
set place_density 0.78

# Spare cells
# About 1% of the placed cells, for changes in metal only: one of each kind in
# every cluster of a staggered lattice over the L, and the further inverters,
# NAND2, AO22 muxes and flops in the clusters beside the most registers of the
# lane front ends, sequencer, fit and ring. The plan is laid out for the 42
# clusters that the pitch gives on the fixed outline.
set spare_prefix spare
set spare_tie TIELOx1_ASAP7_75t_L
set spare_plan {
  INVx1_ASAP7_75t_L    54
  BUFx2_ASAP7_75t_L    42
  NAND2x1_ASAP7_75t_L  54
  NOR2x1_ASAP7_75t_L   42
  AND2x2_ASAP7_75t_L   42
  OR2x2_ASAP7_75t_L    42
  AOI21x1_ASAP7_75t_L  42
  OAI21x1_ASAP7_75t_L  42
  XOR2x2_ASAP7_75t_L   42
  XNOR2x2_ASAP7_75t_L  42
  AO22x1_ASAP7_75t_L   54
  SDFHx1_ASAP7_75t_L   54
}
set spare_pitch 20.0
set spare_cluster_rows 4
set spare_dense_units {gen_lane u_sequencer u_fit u_ring}
# Largest Manhattan distance from a register to a spare of each kind
set spare_distance 25.0
# Revision code ties, a TIEHI and a TIELO for each bit
set revision_tie_pattern u_ring.u_revision.bit_cell*

# Change order
# Scripts of later functional or metal-only changes, applied on the routed
# design ahead of the last timing repair, and before the patch that
# make eco-patch writes into the build folder
set eco_changes {}
# At 1 the stage checks that the changes kept every cell in its place and
# skips its last repair, which adds and resizes cells.
set eco_metal_only 0
# Tie cells that a patch takes only by name, such as the revision code's
# pairs: it stops where the layout has lost the one that it needs.
set eco_named_ties {u_ring.u_revision.bit_cell*}
