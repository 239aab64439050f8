kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.32
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "near_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "far_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[goal]]
figure = "bench_cycles_per_crossing"
max = 3.0

[[goal]]
figure = "bench_crossings_missed"
max = 0

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 2878388
