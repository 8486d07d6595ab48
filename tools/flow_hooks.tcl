# Layout tool hooks of the front end

# Repair slew, load and fanout, buffering scan_en too: the layout tool leaves
# the nets of ports under case analysis alone unless told.
proc hook_repair_design {} {
  repair_design -case_ports
}
