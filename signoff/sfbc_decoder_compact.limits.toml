# SFBC receive decoder in the compact outline: the specification's limits of the released block, with the
# compact outline's own targets

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode: core clock and the AXI4-Lite clock, synchronous 2:1
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# FFT input stream, neighbor adjacent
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

# Compact outline: die at most 80 % of the released die (2295.36 x 1447.74 um = 3,323,084 um2), at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 2658400.0

# Margins of the released block kept: setup at the slow corner, hold at the fast corner
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.80

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Workload power no higher than the released block's 48.18 mW (typical corner)
[[goal]]
figure = "power_mw"
max = 48.2
