# Netlist of a placed layout

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
