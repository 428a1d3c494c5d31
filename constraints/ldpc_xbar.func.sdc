# Crossbar partition, functional mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 941.2 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The layout flow sets scan_free to 1 and leaves scan_en free, so that the shift paths
# through the scan muxes are repaired for hold as well.
if {![info exists ::scan_free] || !$::scan_free} {
    # Hold scan off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slice ports, across one channel
set slice_in [get_ports {fwd_in_* inv_in_*}]
set slice_out [get_ports {fwd_out_* inv_out_*}]
set_input_delay {*}[at_mean_arrival clk] -max 470.6 $slice_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $slice_in
set_output_delay {*}[at_mean_arrival clk] -max 470.6 $slice_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $slice_out

# Rotations from the controller, across the channel ring
set_input_delay {*}[at_mean_arrival clk] -max 564.7 [get_ports {fwd_rot* inv_rot*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {fwd_rot* inv_rot*}]

# Scan
set_input_delay {*}[at_mean_arrival clk] -max 470.6 [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}[at_mean_arrival clk] -max 470.6 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
