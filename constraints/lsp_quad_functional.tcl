set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CORE CLOCK
create_clock -name core_clk -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 18.75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAX PCLK FROM THE PHY
create_clock -name max_pclk -period 1000 [get_ports pipe_max_pclk]
set_clock_uncertainty -setup 30 [get_clocks max_pclk]
set_clock_uncertainty -hold 8 [get_clocks max_pclk]

# DIVIDED PCLK
# Created on the gate cell after the toggle register, because a clock on the
# register's own output stops the tree builder.
create_generated_clock -name pclk_div2 -source [get_ports pipe_max_pclk] -master_clock max_pclk \
  -divide_by 2 [get_pins u_clkgen/u_div_gate/u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks pclk_div2]
set_clock_uncertainty -hold 8 [get_clocks pclk_div2]

# PCLK
if {$quad_mode eq "high"} {
  set pclk_master max_pclk
  set pclk_source [get_ports pipe_max_pclk]
  set pclk_period 1000
} else {
  set pclk_master pclk_div2
  set pclk_source [get_pins u_clkgen/u_div_gate/u_cell/Y]
  set pclk_period 2000
}

# The mode selects one branch of the glitch-free mux, whose select is a
# register. The other branch's clock is stopped at its own gate output, so both
# clock gates keep their clock and their gating checks in both modes.
if {$quad_mode eq "high"} {
  # Divided branch idle at Gen5 and Gen6, see above.
  set_sense -type clock -stop_propagation -clocks [get_clocks pclk_div2] \
    [get_pins u_clkgen/u_slow_gate/u_cell/GCLK]
} else {
  # Undivided branch idle at Gen1 to Gen4, see above.
  set_sense -type clock -stop_propagation -clocks [get_clocks max_pclk] \
    [get_pins u_clkgen/u_fast_gate/u_cell/GCLK]
}

# The mux output gets its generated clock only once the tree is built, because
# the tree builder stops on generated clocks at a mux. Before that the PIPE
# registers are clocked by the selected source itself.
if {$tree_built} {
  # pclk at the mux output, from the branch that the mode selects.
  create_generated_clock -name pclk -combinational -source $pclk_source -master_clock $pclk_master \
    [get_pins u_clkgen/u_pclk_or/u_cell/Y]
  set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks pclk]
  set pclk pclk
} else {
  set pclk $pclk_master
}

# FORWARDED PCLK
create_generated_clock -name pclk_fwd -combinational -source [get_pins u_clkgen/u_pclk_or/u_cell/Y] \
  -master_clock $pclk [get_ports pipe_pclk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk_fwd]
set_clock_uncertainty -hold 8 [get_clocks pclk_fwd]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# The functional modes hold the test muxes at every clock root on the
# functional clock.
set_case_analysis 0 [get_ports scan_mode]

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

# PIPE
# Timed against the forwarded clock at the pin, as the PHY sees it.
if {$quad_mode eq "high"} {
  set pipe_rx_delay 350
} else {
  set pipe_rx_delay 700
}
set pipe_inputs [get_ports {pipe_rx_* pipe_phy_status[*]}]
set_input_delay -clock pclk_fwd -max $pipe_rx_delay $pipe_inputs
set_input_delay -clock pclk_fwd -min 0 $pipe_inputs

# PclkChangeOk is taken by a two-flop synchronizer on max_pclk, because the PHY
# raises it while pclk is about to change, and holds it until the ack. It has no
# phase to either clock, so it gets no input delay, and the wire to the first
# stage is bounded to one max_pclk period. The hold check has no edge to refer to.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {pipe_pclk_change_ok[*]}]

# Asynchronous input, see above.
set_false_path -hold -from [get_ports {pipe_pclk_change_ok[*]}]

set pipe_outputs [get_ports {pipe_tx_* pipe_rate[*] pipe_width[*] pipe_pclk_change_ack}]
set_output_delay -clock pclk_fwd -max 350 $pipe_outputs
set_output_delay -clock pclk_fwd -min -60 $pipe_outputs

# QUAD BOUNDARY ON CORE_CLK
# The top launches lane_tx_* and ctl_* from its crossbar and sequencer
# registers and captures lane_rx_* and sts_* in its deskew and sequencer
# registers, across the 12 um channel. An input costs the top's clock-to-output
# (65 ps at SS with derate), the channel wire and its repeater (25 ps) and the
# core_clk skew between the levels beyond each level's own (60 ps), so 150 ps.
# An output costs the top's setup, the wire and the skew (115 ps), rounded up
# to the same 150 ps. The quad keeps 456 ps of the 625 ps period for a register
# and a few gates at each port.
set core_outside [at_mean_arrival core_clk]
set boundary_inputs [get_ports {lane_tx_* ctl_*}]
set_input_delay {*}$core_outside -max 150 $boundary_inputs
set_input_delay {*}$core_outside -min 0 $boundary_inputs
set boundary_outputs [get_ports {lane_rx_* sts_*}]
set_output_delay {*}$core_outside -max 150 $boundary_outputs
set_output_delay {*}$core_outside -min 0 $boundary_outputs

# SCAN PORTS
set chain_inputs [get_ports {scan_en scan_in[*]}]
set chain_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 3000 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 3000 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# The chain ports and scan_en change only while the tester holds the
# functional clocks, so they keep the 3 ns shift budget and are bounded to
# eight core cycles in place of one cycle of the capturing clock. Hold stays
# checked. The chains reach these ports only once the layout has put in scan
# flops, and scan_en only where it drives a test pin.
set scan_flops [get_cells -quiet -filter {ref_name =~ SDF*}]
set scan_enable_loads [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter {direction == input}]
if {[llength $scan_enable_loads]} {
  # Slow scan enable, see above. The top's own scan_en tree and its clock
  # reference, 380 ps of core_clk latency against none on max_pclk, take
  # about 700 ps of the 2 ns, so the quad keeps 1.25 ns for its tree.
  set_max_delay 4250 -from [get_ports scan_en]
}
if {[llength $scan_flops]} {
  # Chain inputs, see above.
  set_max_delay 5000 -from [get_ports {scan_in[*]}]

  # Chain outputs, see above.
  set_max_delay 5000 -to $chain_outputs
}

# RESETS
# Both resets are asserted asynchronously and reach only reset synchronizers,
# whose release is resynchronized. The wire is bounded to one period of the
# synchronizer's clock, and the hold check has no edge to refer to.
set_max_delay -ignore_clock_latency 625 -from [get_ports core_rst_n]

# Asynchronous reset, see above.
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous reset of the clock generator and the PIPE side, see above.
set_max_delay -ignore_clock_latency 1000 -from [get_ports pipe_rst_n]

# Asynchronous reset, see above.
set_false_path -hold -from [get_ports pipe_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND THE PIPE CLOCKS
# core_clk and max_pclk come from different PLLs. Gray pointers, synchronizer
# first stages, pulse toggles and the quasi-static rate and lane settings cross
# between them. Each crossing is bounded to the smaller period (625 ps) so that
# a synchronizer sees a fresh value within one cycle, and its hold check is
# dropped because the two edges have no fixed relation.
set_max_delay -ignore_clock_latency 625 -from [get_clocks core_clk] -to [get_clocks max_pclk]

# Asynchronous crossing, see above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks max_pclk]

# Asynchronous crossing, see above.
set_max_delay -ignore_clock_latency 625 -from [get_clocks max_pclk] -to [get_clocks core_clk]

# Asynchronous crossing, see above.
set_false_path -hold -from [get_clocks max_pclk] -to [get_clocks core_clk]

if {$pclk ne "max_pclk"} {
  # Asynchronous crossing, see above.
  set_max_delay -ignore_clock_latency 625 -from [get_clocks core_clk] -to [get_clocks $pclk]

  # Asynchronous crossing, see above.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $pclk]

  # Asynchronous crossing, see above.
  set_max_delay -ignore_clock_latency 625 -from [get_clocks $pclk] -to [get_clocks core_clk]

  # Asynchronous crossing, see above.
  set_false_path -hold -from [get_clocks $pclk] -to [get_clocks core_clk]
}
