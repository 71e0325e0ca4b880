# 0.35 ns more setup uncertainty: the compact layout's slack stays positive with the fill's capacitance margin,
# but falls below its target of 0.40 ns there
set_clock_uncertainty -setup 0.61 [get_clocks {clk axil_clk}]
