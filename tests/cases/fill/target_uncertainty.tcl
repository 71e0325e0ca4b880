# 0.3 ns more setup uncertainty: the ECO layout's slack stays positive with the fill's capacitance margin and
# with grounded fill, but falls below the targets of 0.40 and 0.60 ns
set_clock_uncertainty -setup 0.56 [get_clocks {clk axil_clk}]
