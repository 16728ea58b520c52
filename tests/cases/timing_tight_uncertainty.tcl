# an uncertainty of more than a core_clk period, which no setup or hold path can meet
set_clock_uncertainty -setup 1000 [get_clocks core_clk]
set_clock_uncertainty -hold 1000 [get_clocks core_clk]
