set quads {0 1 2 3}

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# SCAN CLOCK OF EACH QUAD
# In shift the quad's test muxes put its scan_clk pin on both of its clock roots.
# Its view is written in a functional mode and has no arc from that pin, so the
# view's two clock pins get a clock of their own, on the edge of scan_clk and late
# by what the top's tree gives the quad's scan_clk pin (set below).
foreach quad $quads {
  # The quad's core_clk pin, which the top's tree also reaches, see above.
  create_clock -name quad_scan_clk$quad -period 10000 \
    [list [get_ports pipe${quad}_max_pclk] [get_pins u_quad$quad/core_clk]]
  set_clock_uncertainty -setup 300 [get_clocks quad_scan_clk$quad]
  set_clock_uncertainty -hold 8 [get_clocks quad_scan_clk$quad]
}

# FORWARDED PCLK
# In shift each quad forwards its scan clock undivided on pipe_pclk.
foreach quad $quads {
  create_generated_clock -name pclk_fwd$quad -source [get_ports pipe${quad}_max_pclk] \
    -master_clock quad_scan_clk$quad -divide_by 1 [get_ports pipe${quad}_pclk]
  set_clock_uncertainty -setup 300 [get_clocks pclk_fwd$quad]
  set_clock_uncertainty -hold 8 [get_clocks pclk_fwd$quad]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Shift puts scan_clk on every clock root, in the quads too.
set_case_analysis 1 [get_ports scan_mode]
# Every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The deskew RAM has a typical view only, so it gets twice the derate at the
# slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# LATENCY OF EACH QUAD'S SCAN CLOCK
# The early and late arrival of the rising scan_clk at the quad's scan_clk pin
# become the source latency of the quad's clock. The arrival is read when this
# procedure runs, so it counts only the parasitics loaded by then: a layout session
# that reads these constraints before its parasitics runs it again after them, as
# without them the arrival comes out about 100 ps short. Before the tree both are
# zero.
proc set_quad_scan_clock_latency {} {
  foreach clock [get_clocks quad_scan_clk*] {
    set quad [string range [get_name $clock] [string length quad_scan_clk] end]
    set scan_pin u_quad$quad/scan_clk
    with_output_to_variable arrivals [list report_arrival -digits 6 [get_pins $scan_pin]]
    if {![regexp {\(scan_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $arrivals -> early late]} {
      error "no rising scan_clk arrival at $scan_pin: $arrivals"
    }
    set_clock_latency -source -min $early $clock
    set_clock_latency -source -max $late $clock
  }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_quad_scan_clock_latency
}

# PORTS
# The tester drives and samples every port 3 ns around scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set reset_names {core_rst_n fabric_rst_n pipe0_rst_n pipe1_rst_n pipe2_rst_n pipe3_rst_n}
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $reset_names} {
    lappend timed_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 3000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
# The forwarded clocks are clocks here too, and get no output delay.
set sampled_outputs {}
foreach port [all_outputs] {
  if {![string match pipe*_pclk [get_name $port]]} {
    lappend sampled_outputs $port
  }
}
set_output_delay {*}$scan_outside -max 3000 $sampled_outputs
set_output_delay {*}$scan_outside -min 0 $sampled_outputs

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
# the trees of the top's clocks differ by their own insertion. Their hold check
# is dropped. Setup stays timed on the scan period, which bounds the paths from
# the quads' own clocks as a crossing between clocks must be bounded.
set scan_flop_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == D}]
if {[llength $scan_flop_data]} {
  set_false_path -hold -to $scan_flop_data
}

# The synchronizers' first stages are plain flops off the chains, so nothing they
# take in shift is shifted out or reaches a chain.
set plain_flop_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ DFFHQN*}] -filter {lib_pin_name == D}]
if {[llength $plain_flop_data]} {
  set_false_path -hold -to $plain_flop_data
}

# QUAD FUNCTIONAL INPUTS
set quad_functional_inputs [get_pins {u_quad*/ctl_* u_quad*/lane_tx_* u_quad*/pipe_rx_* u_quad*/pipe_phy_status* u_quad*/pipe_pclk_change_ok*}]

# The view holds one arc for each input pin. Those of the functional inputs end
# at scan flops' D pins and synchronizers' first stages, which the quad's own
# shift constraints release for the reasons above. With the quad's clocks late by
# the top's tree, their hold checks would otherwise ask for up to 230 ps of
# buffers on every PIPE RX input. Setup stays timed on the scan period, as above.
set_false_path -hold -through $quad_functional_inputs

# FUNCTIONAL INPUTS
# In shift the functional inputs, the PHY's among them, reach only scan flops' D
# pins and synchronizers' first stages, which nothing captures or shifts out, so
# they are taken as asynchronous here and held to the scan period.
set functional_inputs [get_ports -filter "direction == input" {pipe*_rx_* pipe*_phy_status* pipe*_pclk_change_ok* ll_* fab_n_* ahb_*}]
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
set_false_path -hold -from $functional_inputs
