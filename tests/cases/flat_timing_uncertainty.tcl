# 2 ns of uncertainty on each side, far beyond the specification's, so both setup and hold must fail
set_clock_uncertainty -setup 2.0 [get_clocks clk]
set_clock_uncertainty -hold 2.0 [get_clocks clk]
