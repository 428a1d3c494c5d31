# Netlist of a layout database
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT)"
