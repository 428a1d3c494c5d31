# Global placement stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
read_db $results/floorplan.odb
read_constraints
check_constrained

# Place for timing, with a virtual clock tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -virtual_cts -density $place_density -pad_left 1 -pad_right 1
save_stage global_place
