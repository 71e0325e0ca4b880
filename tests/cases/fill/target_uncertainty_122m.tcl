# 0.55 ns more setup uncertainty: the 122.88 MHz grade's slack stays positive with the fill's capacitance
# margin (+0.714 ns in run 28), but falls below its target of 0.37 ns there
set_clock_uncertainty -setup 0.81 [get_clocks {clk axil_clk}]
