# Entiat-APC top level, from the specification
kind = "block"
kit = "asap7"

# twice the top's own estimate of 12,000 cells
cells = 24000

# 3% per rail at 1.25 times the workload's power is 2.4% at its own power,
# shared as 0.5% in the lane and 1.9% at the top
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

# test clock
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# shift phases
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# beam link
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# result link
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# element bus
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# test ports, and every port in the test modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# 3.5 kHz PRF at 1.0 GHz
[[goal]]
figure = "bench_pulse_cycles"
max = 285714
