read_db $::env(TRIAL_ODB)
write_verilog $::env(TRIAL_NETLIST)
