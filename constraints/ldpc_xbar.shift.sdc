# Crossbar partition, scan shift mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port at half the shift period
set_input_delay {*}[at_mean_arrival clk] -max 5000 [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival clk] -max 5000 [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
