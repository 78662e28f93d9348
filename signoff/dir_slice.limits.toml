# Directory slice, Rev A: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling: twice the 31,000-cell estimate

[timing]
max_delay_ns = 7.5                   # crossings and asynchronous inputs: one clk_mem period

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 6

# Outline fixed at RTL freeze: die 1879.20 x 1258.74 um at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2365000
max = 2365500
