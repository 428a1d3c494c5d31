# Placement stage: repair, timing repair at the slow corner, legal placement
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/global_place.odb
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Steps of the level on the global placement
if {[file exists $flow_dir/$level/place.tcl]} {
    source $flow_dir/$level/place.tcl
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
check_supplies
save_stage place

# Reports at the slow corner, then a congestion estimate from global routes
estimate_parasitics -placement
report_stage place
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -allow_congestion -congestion_report_file $results/reports/congestion.rpt
report_overflow $results/reports/congestion.rpt
