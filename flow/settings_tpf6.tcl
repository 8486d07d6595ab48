# Mineral-TPF six-lane derivative flow settings

# Shared settings, then the derivative's own values
source flow/settings.tcl

# Design
set design_top tpf6
set core_prefix u_tpf.

# Floorplan
# The outline is frozen for chip integration. flow/outline.py derived it from
# the first synthesis of the derivative by the 12-lane block's rule: 1.6:1,
# the notch 35% of the width by 40% of the height, 56% starting utilization
# of cells, scan growth, taps and macros over the L-shaped core.
set die_width 171.936
set die_height 107.460
set notch_width 60.156
set notch_height 42.930
set notch_macro_rows 1

# Spare cells
set spare_plan {
  INVx1_ASAP7_75t_L    50
  BUFx2_ASAP7_75t_L    38
  NAND2x1_ASAP7_75t_L  50
  NOR2x1_ASAP7_75t_L   38
  AND2x2_ASAP7_75t_L   38
  OR2x2_ASAP7_75t_L    38
  AOI21x1_ASAP7_75t_L  38
  OAI21x1_ASAP7_75t_L  38
  XOR2x2_ASAP7_75t_L   38
  XNOR2x2_ASAP7_75t_L  38
  AO22x1_ASAP7_75t_L   50
  SDFHx1_ASAP7_75t_L   50
}
set spare_dense_units {u_tpf.gen_lane u_tpf.u_sequencer u_tpf.u_fit u_tpf.u_ring}
set revision_tie_pattern u_tpf.u_ring.u_revision.bit_cell*

# Change order
# Release 1.1 is built on all layers.
set eco_metal_only 0
set eco_named_ties {u_tpf.u_ring.u_revision.bit_cell*}
