# Crossbar partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 cells
cells = 44000

[limits]
# the partition's share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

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

# Outline at the RTL freeze: 3,129 um2 of routed cells at 48 % of a square core,
# with the core margin (about 81.8 um square)
[[goal]]
figure = "die_area_um2"
max = 6750
