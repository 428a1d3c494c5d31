# Fill and final stage
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl
read_db $results/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows, so that wells and rails run on
filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_port_buffers
save_stage final

# Time the extracted layout at each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach name $corners {
    read_spef -corner $name $results/final.spef
}
report_stage final
report_clock_tree $results/reports/final_clock.rpt
