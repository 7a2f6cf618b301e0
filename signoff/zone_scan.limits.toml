# Zone-map scan block, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets by interface, functional mode
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["page_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["bmp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Port budgets, test modes
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 0.5 }

# Throughput and latency, at VALUES_PER_CYCLE = 8
[[goal]]
figure = "bench_rows_per_kilocycle"
min = 28000

[[goal]]
figure = "bench_peak_rows_per_kilocycle"
min = 32000

[[goal]]
figure = "bench_header_to_fetch_cycles"
max = 7

[[goal]]
figure = "bench_done_to_dispatch_cycles"
max = 6

# Outline at RTL freeze: 720 x 120 um, 6:1
[[goal]]
figure = "die_area_um2"
max = 86400
