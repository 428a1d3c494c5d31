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
