# Global routing stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment

# Route without overflow: the router stops where it cannot, and the stage where it
# warns of edges over their tracks. The congestion report counts only the gcells that
# dip into the reserve.
route_globally -congestion_report_file $results/reports/groute_congestion.rpt
report_overflow $results/reports/groute_congestion.rpt

# Repair on the routes' parasitics, then route the changes. Setup repair resizes cells
# all over the block, the hold cells too, so it runs only where setup fails.
estimate_parasitics -global_routing
if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_last_gasp
}
repair_hold $hold_margin

# Buffer the input ports whose buffers the repairs took away
buffer_bare_ports $port_buffer
detailed_placement
check_placement
route_globally -congestion_report_file $results/reports/groute_congestion.rpt
report_overflow $results/reports/groute_congestion.rpt
check_supplies
save_stage groute

estimate_parasitics -global_routing
report_stage groute
