# Power grid of tpf

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, joined by via stacks to the M9 straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# Space the stack's cuts so that V6 and V8 keep their spacing.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch

# M8 straps across the M9 straps
# M8 runs parallel to the rails, so each strap is narrow and lies between two
# rails, clear of the rails' via stacks. The straps form a grid of their own,
# since pdngen takes the rails beside an M8 strap of the rails' grid for
# unconnected channels.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
# pdngen's default array between M8 and M9 breaks the cut spacing.
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $top_cut_pitch

# Via stacks from each macro's M4 supply pins to the M9 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen
