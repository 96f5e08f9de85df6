# Bridleway-RPC top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.021]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# Port budgets, functional mode
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput over a stripe, against one pixel-layer a cycle at 16 lanes
[[goal]]
figure = "throughput_ratio"
value = "bench_pixel_layers * 16 / (bench_stripe_cycles * bench_lanes)"
min = 1.0

# Outline at RTL freeze: sixteen tiles in one row with their channels, as a 3.5:1 strip
[[goal]]
figure = "die_area_um2"
max = 158100.0
