# Detailed routing stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
read_db $results/groute.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route on the level's layers and keep the markers that are left
file delete $results/reports/route_drc.rpt
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
save_stage route
report_router_markers $results/reports/route_drc.rpt
