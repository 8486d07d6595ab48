# Back-end hooks of laypnr

# Estimate wires by the kit's extraction rules
proc hook_after_wires {} {
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
}

