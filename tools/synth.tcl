# Synthesis with gatesyn
#
# Run from the repository root as
#   FLOW_SETTINGS=SETTINGS gatesyn tools/synth.tcl NETLIST STAGES SDC SOURCES..
# The top, libraries, cells kept out and the thread count come from the
# level's settings.

source $::env(FLOW_SETTINGS)
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]

set_thread_count $synth_threads

# Read the libraries, the macro last
read_liberty -dont_use $dont_use_cells $slow_libs

# Keep every register under its RTL name and polarity, so that sign-off's
# register-by-register check of the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read and link the design
read_rtl -top $design_top {*}$sources
link_design $design_top

# Keep both tie cells of every revision bit, and the selected cell's net up
# to the segment's capture logic. Without this the spare cells go as unread
# and no metal-only change could flip a bit.
set_dont_touch [get_cells "${core_prefix}u_ring.u_revision.*"]
set_dont_touch [get_nets "${core_prefix}u_ring.u_revision.*"]

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Build, with the inner stages for the equivalence check
synthesize -stages $stages

# Check the revision tie cells
# Every bit must keep both cells, and exactly one of them must reach the D
# pin of the bit's segment register, or no netlist is written.
set revision_faults {}
for {set bit 0} {$bit < 12} {incr bit} {
  set byte [lindex {1 3 5} [expr {$bit / 4}]]
  set place [expr {$byte * 8 + 4 + $bit % 4}]
  set register "${core_prefix}u_ring.segment\[$place\]"
  set reaching 0
  foreach name {u_high u_low} {
    set cell [get_cells -quiet "${core_prefix}u_ring.u_revision.bit_cell\[$bit\].$name"]
    if {[llength $cell] != 1} {
      lappend revision_faults "bit $bit has no $name"
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter {direction == output}] {
      foreach end [get_fanout -from $pin -endpoints_only] {
        set end_name [get_full_name $end]
        if {[string first $register $end_name] == 0 && [string match */D $end_name]} {
          incr reaching
        }
      }
    }
  }
  if {$reaching != 1} {
    lappend revision_faults "bit $bit reaches $register from $reaching cells"
  }
}
if {[llength $revision_faults] > 0} {
  error "revision tie cells: [join $revision_faults {, }]"
}
puts "revision tie cells: 24, each bit selected at its segment register"

report_results
report_cell_usage
write_netlist $netlist
