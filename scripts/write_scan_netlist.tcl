# Netlist of a placed or routed database, scan ports included

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
