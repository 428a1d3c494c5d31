# Slice partition: the specification's limits for both layouts (ns and we)
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 19,000 cells
cells = 38000

[limits]
# the partition's share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5, fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the RTL freeze: 6,168 um2 of routed cells at 52 % of the core that
# 10,135 um2 of SRAM leaves free, 1.5:1, with the core margin (about 182.7 x 122.2 um)
[[goal]]
figure = "die_area_um2"
max = 22400
