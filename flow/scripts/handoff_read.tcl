foreach library $::env(READ_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)

# SUMMARY
puts "ports [llength [get_ports *]]"
puts "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts [format "worst setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
puts "read: done"
