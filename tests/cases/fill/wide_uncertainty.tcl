# 0.2 ns more setup uncertainty: the routed parasitics still meet it, the fill's capacitance margin does not
set_clock_uncertainty -setup 0.46 [get_clocks {clk axil_clk}]
