set name $::env(VIEW_DESIGN)

# netlist, wires and constraints alone
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $name
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

puts "VIEW sdc clocks [llength [all_clocks]] setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]]"
