# Scan lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0 }

# Outline at RTL freeze: the area that gives about 50% utilization at the start
[[goal]]
figure = "die_area_um2"
min = 12000
max = 12700
