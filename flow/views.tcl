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
