# tlc10: the ten-tap top level's limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.225]

# Port budgets by interface
[[timing.port]]
name = "raw_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "clean_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "frame_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Sustained rate, latency and memory test length
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 4

[[goal]]
figure = "bench_bist_cycles"
max = 16000
