# Rishi-ACQ: the specification's sign-off limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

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

# Throughput: longest block of the workload, at the most bins for the lane count
[[goal]]
figure = "bench_block_cycles"
max = 52999

# Outline fixed at RTL freeze: 1,710.24 x 1,425.06 um, 1.2:1 at 53% of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 2437000
max = 2437400

# Power on the workload run: release 1.3 recovers at least 15% of release 1.2's 36.61 mW
[[goal]]
figure = "power_mw"
max = 31.0
