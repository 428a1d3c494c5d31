# Top global routing stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/cts.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route without overflow. The congestion report counts the gcells that dip into the
# reserve; the channel corners next to the crossbar need more rounds than the default.
route_globally -congestion_iterations $routing_iterations -congestion_report_file $results/reports/groute_congestion.rpt
report_overflow $results/reports/groute_congestion.rpt

# Repair on the routes' parasitics, then route the changes. Setup is repaired to a
# margin, because the control-port crossings, long chains of hold cells, read about
# 40 ps worse once routed than the estimate here gives.
estimate_parasitics -global_routing
bound_reserved_inputs
repair_timing -setup -setup_margin $groute_setup_margin -skip_last_gasp
repair_hold $hold_margin

# Buffer the ports whose buffers the repairs took away: inputs at the pin, and outputs
# that also feed logic of their own on a buffer that drives the port alone
buffer_bare_ports $port_buffer
set count 0
foreach port [bare_ports] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] output_buffer_$count]
    # The logic's own net gives up the port's name to the buffer's output. A written
    # netlist joins a net of the port's name to the port, and the buffer would then
    # drive its own input.
    $net rename output_feed_$count
    set port_net [odb::dbNet_create $block [$port getName]]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
}
global_connect
puts "ports: $count output ports buffered"
detailed_placement
check_placement
route_globally -congestion_iterations $routing_iterations -congestion_report_file $results/reports/groute_congestion.rpt
report_overflow $results/reports/groute_congestion.rpt
check_supplies
save_stage groute

estimate_parasitics -global_routing
report_stage groute
