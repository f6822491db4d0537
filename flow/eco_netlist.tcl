# The layout's own netlist, in which the ECO looks up the names it reuses.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
