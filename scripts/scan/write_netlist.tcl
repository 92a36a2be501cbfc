# openroad passes no script arguments, so both paths come from the environment.
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
