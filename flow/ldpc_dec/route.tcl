# Top detailed routing stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
read_db $results/groute.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route the signals up to M7; M8 and M9 carry the supply alone
file delete $results/reports/route_drc.rpt
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer

# Repair antennas on the routed wires with metal bridges, since the kit has no diode
# cell, and route the repaired nets again
set antennas [check_antennas -report_file $results/reports/route_antenna.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
    set antennas [check_antennas -report_file $results/reports/route_antenna.rpt]
    if {$antennas} { error "antenna: $antennas nets still break the rules after repair" }
}
puts "antenna: no net breaks the rules"
save_stage route
report_router_markers $results/reports/route_drc.rpt
