read_db $::env(VIEW_ODB)
write_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)
