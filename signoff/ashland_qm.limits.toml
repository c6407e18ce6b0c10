# Ashland-QM top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 60,000 cells, which includes the per-source, per-slice
# enqueue queues that design review S2 added to the first estimate of 14,000
cells = 120000

# 3% at 1.25 times the load is 2.4% at the measured load, shared 0.6% slice and 1.8% top
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# scheduler request in and queue status out
[[timing.port]]
name = "sched_req_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "qstat_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.765]

# ingress enqueue
[[timing.port]]
name = "enq_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.647]
output_ns = [0.0, 0.647]

# allocation out
[[timing.port]]
name = "alloc_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

# dequeue out and release in
[[timing.port]]
name = "deq_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rel_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP
[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_enqueue_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dequeue_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hot_port_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_idle_dequeue_latency_cycles"
max = 6

# outline at 52% slice utilization: 531.7 x 265.8 um
[[goal]]
figure = "die_area_um2"
max = 141400
