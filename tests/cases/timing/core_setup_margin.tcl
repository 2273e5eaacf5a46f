# Setup margin on core_clk far beyond the specification, so that flat-timing must fail
set_clock_uncertainty -setup 300 [get_clocks core_clk]
