read_db $::env(CHECKS_DB)
write_verilog $::env(CHECKS_NETLIST)
