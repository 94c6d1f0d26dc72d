# tlc10_slice: the ten-tap partition's limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
