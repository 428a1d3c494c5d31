# Slice partition, functional mode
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

# The SRAM views exist at one typical corner only, so they take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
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

# Crossbar ports, across one channel
set crossbar_in [get_ports {fwd_chk* inv_vn*}]
set crossbar_out [get_ports {fwd_vn* inv_chk*}]
set_input_delay {*}[at_mean_arrival clk] -max 470.6 $crossbar_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $crossbar_in
set_output_delay {*}[at_mean_arrival clk] -max 470.6 $crossbar_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $crossbar_out

# Controller, output and register ports, across the channel ring
set top_in [get_ports {rst_n cmd_* ld_* hd_rd_valid hd_rd_buf hd_rd_addr* cfg_rst_n cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set top_out [get_ports {hd_rd_data* cfg_rdata* st_parity_fail st_hd_change}]
set_input_delay {*}[at_mean_arrival clk] -max 564.7 $top_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $top_in
set_output_delay {*}[at_mean_arrival clk] -max 564.7 $top_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $top_out

# Scan
set_input_delay {*}[at_mean_arrival clk] -max 470.6 [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}[at_mean_arrival clk] -max 470.6 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
