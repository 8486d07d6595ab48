# Back-end hooks of laypnr

# Estimate wires by the kit's extraction rules
proc hook_after_wires {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

# Repair timing on the extracted routes, rerouting what changes
proc hook_eco_repair {} {
  repair_routed_timing -setup_margin 2 -hold_margin 8 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}
