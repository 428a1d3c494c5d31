# Decoder top, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports on the core clock, at half the shift period
set core_in [get_ports {rx_valid rx_data* rx_sob rx_eob dec_ready rst_n scan_en scan_in*}]
set core_out [get_ports {rx_ready dec_valid dec_data* dec_last dec_status* scan_out*}]
set_input_delay {*}[at_mean_arrival clk] -max 5000 $core_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_in
set_output_delay {*}[at_mean_arrival clk] -max 5000 $core_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_out

# Ports on the AXI clock
set axi_in [get_ports -filter "direction == input" {s_axil_* axi_rst_n}]
set axi_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}[at_mean_arrival axi_clk] -max 5000 $axi_in
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_in
set_output_delay {*}[at_mean_arrival axi_clk] -max 5000 $axi_out
set_output_delay {*}[at_mean_arrival axi_clk] -min 0 $axi_out
