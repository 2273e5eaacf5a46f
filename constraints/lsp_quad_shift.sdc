# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Shift puts scan_clk on every clock root and the undivided pclk branch.
set_case_analysis 1 [get_ports scan_mode]
# Every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The top's timing view read 336 ps at a PIPE output that met 320 ps here, so the
# outputs keep a margin under the limit.
set_max_transition 250 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and samples every port 3 ns around scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set reset_names {core_rst_n pipe_rst_n}
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $reset_names} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 3000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
# The top takes the functional outputs only into D pins of its scan flops, which
# shift does not sample, so their hold check is relaxed by 1 ns.
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend functional_outputs $port
  }
}
set_output_delay {*}$scan_outside -min 1000 $functional_outputs

# RESETS
# The resets stay released during shift and are asserted asynchronously. They are
# driven at the scan clock's edge, the wire to the reset synchronizers is bounded
# to one scan period, and the hold check has no edge to refer to.
set_input_delay {*}$scan_outside 0 [get_ports $reset_names]
set_max_delay -ignore_clock_latency 10000 -from [get_ports $reset_names]

# Asynchronous resets, see above.
set_false_path -hold -from [get_ports $reset_names]

# SCAN FLOP DATA PINS
# With scan_en at 1 a scan flop's next state is SI alone: the Liberty gives
# IQN = !D & !SE | !D & !SI | SE & !SI, which is !SI for SE = 1. Functional paths
# into D are therefore never captured in shift, where every clock is scan_clk and
# the core and pclk trees differ by their own insertion.
set scan_flop_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == D}]
if {[llength $scan_flop_data]} {
  set_false_path -to $scan_flop_data
}

# The synchronizers' first stages are plain flops off the chains, so nothing they
# take in shift is shifted out or reaches a chain.
set plain_flop_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ DFFHQN*}] -filter {lib_pin_name == D}]
if {[llength $plain_flop_data]} {
  set_false_path -to $plain_flop_data
}
