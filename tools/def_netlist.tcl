# Netlist of a placed DEF
#
# Environment: NETLIST_LEFS (technology first), NETLIST_DEF, NETLIST_OUT
foreach lef $env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $env(NETLIST_DEF)
write_verilog $env(NETLIST_OUT)
puts "wrote $env(NETLIST_OUT)"
