# Decoder top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 13,000 cells
cells = 26000

[limits]
# the top's share of the 3% static drop per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# soft samples: receiver adjacent
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# decoded data: framer farther
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# control port on axi_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]

# resets, scan and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_iteration"
max = 720

[[goal]]
figure = "bench_cycles_per_codeword"
max = 2950

# Outline at the RTL freeze: the pinwheel of the frozen partition outlines with
# channels of at most 12 um, the south channel, and the 1.4:1 rectangle (about 510 x 364 um)
[[goal]]
figure = "die_area_um2"
max = 186000
