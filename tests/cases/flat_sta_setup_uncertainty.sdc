# a setup uncertainty longer than the core period, which no register path can meet
set_clock_uncertainty -setup 1500 [get_clocks core_clk]
