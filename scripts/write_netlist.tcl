# Netlist of a layout database
read_db $::env(NETLIST_DB)

# Leave out fill, taps and decaps, which carry no function and no timing: at the top
# they are most of the instances
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT), without [llength $physical] physical masters"
