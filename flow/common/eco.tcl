# Repair stage on the routed database
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
read_db $results/route.odb
if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# Bounds that a level sets on nets its views leave untimed
if {[llength [info procs bound_reserved_inputs]]} { bound_reserved_inputs }

# Repair hold at SS and FF, and setup at SS, on extracted parasitics. The margin
# covers what the estimates of global routing missed on the paths between the clocks.
repair_routed $eco_hold_margin $top_layer

# The repaired nets are routed anew: check their antennas and the router's markers
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
if {$antennas} { error "antenna: $antennas nets break the rules after the repair" }
puts "antenna: no net breaks the rules"
check_placement
check_supplies
save_stage eco
file delete $results/reports/eco_drc.rpt
drt::check_drc -output_file $results/reports/eco_drc.rpt
report_router_markers $results/reports/eco_drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
