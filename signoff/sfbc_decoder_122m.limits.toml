# SFBC receive decoder, 122.88 MHz speed grade in the requirement's outline: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: core clock at 122.88 MHz (4 x 30.72 MHz) and the AXI4-Lite clock, synchronous 2:1
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# FFT input stream, neighbor adjacent; budgets kept in ns from the 115 MHz grade
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# LLR output stream, rate dematcher farther away
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite register port
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan, BIST and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained subframe workload: one data element per cycle inside every release
[[goal]]
figure = "bench_elements_per_kcycle"
min = 1000

# Sustained subframe workload: the input is never held back
[[goal]]
figure = "bench_input_stall_cycles"
max = 0

# The requirement's outline, for the same place in the chip: die 2295.36 x 1447.74 um = 3,323,084 um2
[[goal]]
figure = "die_area_um2"
min = 3322900.0
max = 3323300.0

# Setup margin of the 115 MHz grade (+0.80 ns, 9.2 % of its period) scaled to 8.138 ns; hold at the fast corner
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.75

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Workload power within the budget of the 115 MHz grade (typical corner)
[[goal]]
figure = "power_mw"
max = 57.0
