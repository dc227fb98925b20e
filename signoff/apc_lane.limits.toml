# Entiat-APC lane, from the specification
kind = "block"
kit = "asap7"

# twice the lane's estimate of 24,000 cells
cells = 48000

# the lane's share of the 2.4% static drop at the workload's power
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# the lane's shift phase at the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
