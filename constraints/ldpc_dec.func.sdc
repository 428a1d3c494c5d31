# Decoder top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 941.2 [get_ports clk]
create_clock -name axi_clk -period 1882.4 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at one typical corner only, so they take 10% instead of 5%.
set sram_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The layout flow sets scan_free to 1 and leaves scan_en free, so that the shift paths
# through the scan muxes are repaired for hold as well.
if {![info exists ::scan_free] || !$::scan_free} {
    # Hold scan off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Receiver
set rx_in [get_ports {rx_valid rx_data* rx_sob rx_eob}]
set_input_delay {*}[at_mean_arrival clk] -max 375 $rx_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $rx_in
set_output_delay {*}[at_mean_arrival clk] -max 375 [get_ports rx_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports rx_ready]

# Framer
set dec_out [get_ports {dec_valid dec_data* dec_last dec_status*}]
set_input_delay {*}[at_mean_arrival clk] -max 425 [get_ports dec_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports dec_ready]
set_output_delay {*}[at_mean_arrival clk] -max 425 $dec_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $dec_out

# Core reset and scan
set core_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -max 470.6 $core_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_in
set_output_delay {*}[at_mean_arrival clk] -max 470.6 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# Control port
set axi_in [get_ports -filter "direction == input" s_axil_*]
set axi_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 940 $axi_in
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_in
set_output_delay {*}[at_mean_arrival axi_clk] -max 940 $axi_out
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_out

# AXI reset
set_input_delay {*}[at_mean_arrival axi_clk] -max 941.2 [get_ports axi_rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
