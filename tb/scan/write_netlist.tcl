read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST_OUT)
puts "netlist of $::env(SCAN_DB) written to $::env(SCAN_NETLIST_OUT)"
