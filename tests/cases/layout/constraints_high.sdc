
# PLANTED FAULTS
# A pin that no cell has.
set_false_path -through [get_pins u_no_such_cell/A]
# A port that does not exist, beside one that does.
set_false_path -from [get_ports {pipe_rst_n no_such_port}]
# An output that loses its budget.
unset_output_delay -clock pclk_fwd [get_ports {pipe_rate[0]}]
# Hold uncertainty far over the margin that repair left.
set_clock_uncertainty -hold 60 [get_clocks core_clk]
