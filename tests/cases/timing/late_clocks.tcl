# A source latency that puts core_clk past its insertion limit, and a hold margin on
# the PHY clocks that the divider's clock gate cannot meet, so that the clock report must fail
set_clock_latency -source 500 [get_clocks core_clk]
set_clock_uncertainty -hold 300 [get_clocks max_pclk*]
