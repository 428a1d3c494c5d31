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

# Count the markers; a missing report is no count
set handle [open $results/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "drc: $markers router markers left"
