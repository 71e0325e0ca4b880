# 0.8 ns more setup uncertainty: the layout's routed parasitics still meet it, the fill's capacitance
# margin does not
set_clock_uncertainty -setup 1.06 [get_clocks {clk axil_clk}]
