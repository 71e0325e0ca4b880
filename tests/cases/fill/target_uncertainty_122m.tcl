# 0.3 ns more setup uncertainty: the 122.88 MHz grade's slack stays positive with the fill's capacitance
# margin, but falls below its target of 0.37 ns there
set_clock_uncertainty -setup 0.56 [get_clocks {clk axil_clk}]
