# Top timing reports of one mode
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl
read_db $results/final.odb
set mode $::env(MODE)

# The mode's own constraints as sign-off reads them: scan_en held, ports on the tree
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
source $platform/setRC.tcl
foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_propagated_clock [all_clocks]
foreach name $corners {
    read_spef -corner $name $results/final.spef
}
report_stage final_$mode
report_clock_tree $results/reports/final_clock_$mode.rpt

# Partitions' own insertion delays counted in, against the top's registers
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
set handle [open $results/reports/final_latency_$mode.rpt w]
puts $handle $latency
close $handle
