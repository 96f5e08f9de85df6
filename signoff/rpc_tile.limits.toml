# Bridleway-RPC march tile: the specification's limits

kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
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

# Outline at RTL freeze: the tile's cells at 68% utilization, 1:4
[[goal]]
figure = "die_area_um2"
max = 3150.0
