kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# clock and reset pins
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 10

# output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 25

# register ring, north edge
[[timing.port]]
name = "ring_s*"
modes = ["func", "shift"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_update"
modes = ["func", "shift"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_2"

# test, south edge, a quarter of the period of the port's clock
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 10

# every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

# row throughput
[[goal]]
figure = "row_cycle_margin"
value = "14300 + 28800 / bench_lanes - bench_row_cycles"
min = 0

# outline, fixed at RTL freeze: a 3:2 core at 53% starting utilization with the macros counted
[[goal]]
figure = "die_area_um2"
min = 2460180
max = 2460183
