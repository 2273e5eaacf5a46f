
# PLANTED FAULTS
# Setup uncertainty far over the slack that the layout has.
set_clock_uncertainty -setup 120 [get_clocks core_clk]
