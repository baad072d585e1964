set_clock_uncertainty -setup 400 [get_clocks clk]
