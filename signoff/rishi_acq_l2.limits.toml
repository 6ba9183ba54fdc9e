# Rishi-ACQ two-lane derivative (16 Doppler bins a block): the specification's sign-off limits
kind = "block"
kit = "ihp-sg13g2"
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Sample stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# Report link, east edge
[[timing.port]]
name = "report_ready"
modes = ["func"]
input_ns = [0.0, 3.65]

[[timing.port]]
name = "report_*"
modes = ["func"]
output_ns = [0.0, 3.65]

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Throughput: longest block of the workload with 16 Doppler bins on two lanes
[[goal]]
figure = "bench_block_cycles"
max = 52999
