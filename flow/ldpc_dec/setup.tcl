# Top settings

# Layers; M8 and M9 carry only the supply, and the platform gives them no resistance
set top_layer M7
set supply_layer M9
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Schedule SRAM
set macro_masters {fakeram7_128x64}
set macro_halo 1.0

# Utilization: the top's own cells over the core area that partitions and the SRAM
# leave free; the outline follows from the cluster, so the strips are sparse
set utilization_target 0.05
set utilization_tolerance 0.04

# Outline: 1.4 to 1, as high as the cluster, in rows and sites of the kit (um)
set aspect_ratio 1.4
set core_margin 1.08
set row_height 0.27
set site_width 0.054

# Pinwheel: each slice faces its crossbar edge across the channel
set channel 10.0
# Channel under the cluster for the wires between the strips and from the pins. No
# signal layer runs east to west over a partition, because M7 runs north to south.
set south_channel 12.0
set max_channel 12.0
set partition_grid 0.576

# External pins on the south edge, west to east in this order; inside one pattern the
# buses go in alphabetical order, each from bit 0 up. The scan inputs stand near the
# slice that they feed: bits 7 to 0 at the west end of the corner below the west slice
# for the north slice, bits 15 to 8 in the gap east of the south slice.
set receiver_pins {rx_valid rx_ready rx_sob rx_eob rx_data*}
set north_scan_pins {{scan_in\[[0-7]\]}}
set core_pins {clk axi_clk rst_n axi_rst_n scan_en scan_out*}
set south_scan_pins {{scan_in\[[89]\]} {scan_in\[1[0-5]\]}}
set framer_pins {dec_valid dec_ready dec_last dec_status* dec_data* s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
set pin_groups {rx_* scan_in\[[0-7]\] clk axi_clk rst_n axi_rst_n scan_en scan_out* scan_in* dec_* s_axil_*}

# Units held in the strip on each side of the cluster for global placement; a gate
# joins a strip when its neighbours on nets of at most this many pins lie in it alone
set strip_units(west) {u_frontend u_controller u_core_access u_regs}
set strip_units(east) {u_output}
set strip_max_fanout 16

# Placement
set place_density 0.50
