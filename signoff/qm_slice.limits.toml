# Ashland-QM slice: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 24,000 cells
cells = 48000

# 3% at 1.25 times the load is 2.4% at the measured load, shared 0.6% slice and 1.8% top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# outline at 52% utilization: 120.4 x 108.0 um
[[goal]]
figure = "die_area_um2"
max = 13010
