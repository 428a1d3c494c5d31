# Slice settings

# Layers
set top_layer M6
set supply_layer M6

# Macros
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set macro_halo 1.0
set pin_channel 4.5

# Utilization: cell area over the core area that the SRAMs leave free, routed within
# two points of the target; placed, before scan, the tree and repair, up to ten below
set utilization_target 0.52
set utilization_tolerance 0.02
set placed_utilization_margin 0.10

# Outlines in um, fixed at the RTL freeze; the ns width is an odd multiple of 0.018
# and the we height is 0.024 over a multiple of 0.192, so that the copies turned by
# 180 degrees keep their pins on the top's tracks
set outline(ldpc_slice_ns) {182.682 122.256}
set outline(ldpc_slice_we) {122.256 182.616}
set core_margin 0.54

# Pins: all on one long edge, the crossbar span at its far end
set pin_edge(ldpc_slice_ns) bottom
set pin_edge(ldpc_slice_we) right
set span_length 76.68
set span_margin 1.0
set crossbar_buses {fwd_vn 6 fwd_chk 6 inv_chk 7 inv_vn 7}

# SRAM packing: ns in two rows from the far edge down, we in four columns from the
# west edge; the lane logic takes what is left along the pin edge. A braced pair stands
# side by side in one place of a column.
set sram_rank {*state* *edge* *bank* *hard* *fifo*}
set sram_lines(ldpc_slice_ns) {
    {fakeram7_64x256 fakeram7_64x256 fakeram_256x64 fakeram_256x64 fakeram_256x64}
    {fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram7_256x32 fakeram7_256x32}
}
set sram_lines(ldpc_slice_we) {
    {fakeram_256x64 fakeram_256x64 fakeram_256x64}
    {fakeram_256x64 fakeram_256x64 fakeram_256x64}
    {fakeram_256x64 fakeram_256x64 fakeram_256x64}
    {fakeram7_64x256 fakeram7_64x256 {fakeram7_256x32 fakeram7_256x32}}
}
set min_lane_strip 3.0

# Pin channels of the tall layout between columns 0 and 1, and 2 and 3; the second
# takes the message FIFOs' 265 inputs and their hold buffers
set column_channels(ldpc_slice_we) {4.5 8.0}

# Free sites kept beside the layer-offset register for the second offset
set eco_register {*layer_offset*}
set eco_window 20.0
set eco_free_share 0.05

# Placement
set place_density 0.60
