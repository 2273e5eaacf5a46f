set quads {0 1 2 3}
if {$top_mode eq "high"} {
  set pclk_divide 1
  set pipe_rx_delay 350
} else {
  set pclk_divide 2
  set pipe_rx_delay 700
}
set pclk_period [expr {1000 * $pclk_divide}]

# CORE CLOCK
create_clock -name core_clk -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 18.75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 833.3 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# MAX PCLK FROM EACH PHY QUAD
foreach quad $quads {
  create_clock -name max_pclk$quad -period 1000 [get_ports pipe${quad}_max_pclk]
  set_clock_uncertainty -setup 30 [get_clocks max_pclk$quad]
  set_clock_uncertainty -hold 8 [get_clocks max_pclk$quad]
}

# FORWARDED PCLK
# Each quad divides its max_pclk for the mode and returns pclk on pipe_pclk,
# so the forwarded clock is traced through the quad's own arc.
foreach quad $quads {
  create_generated_clock -name pclk_fwd$quad -source [get_ports pipe${quad}_max_pclk] \
    -master_clock max_pclk$quad -divide_by $pclk_divide [get_ports pipe${quad}_pclk]
  set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk_fwd$quad]
  set_clock_uncertainty -hold 8 [get_clocks pclk_fwd$quad]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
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
# The deskew RAM has a typical view only, so it gets twice the derate at the
# slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PIPE
# Timed against each quad's forwarded clock at the pin, as the PHY sees it.
foreach quad $quads {
  set pipe_inputs [get_ports [list pipe${quad}_rx_* pipe${quad}_pclk_change_ok[*] pipe${quad}_phy_status[*]]]
  set_input_delay -clock pclk_fwd$quad -max $pipe_rx_delay $pipe_inputs
  set_input_delay -clock pclk_fwd$quad -min 0 $pipe_inputs
  set pipe_outputs [get_ports [list pipe${quad}_tx_* pipe${quad}_rate[*] pipe${quad}_width[*] pipe${quad}_pclk_change_ack]]
  set_output_delay -clock pclk_fwd$quad -max 350 $pipe_outputs
  set_output_delay -clock pclk_fwd$quad -min -60 $pipe_outputs

  # In low mode the quad's PIPE input registers run on pclk, which its clock
  # generator divides from max_pclk by two, but the quad's timing view can only
  # relate them to its pipe_max_pclk pin. The capture therefore comes every
  # second max_pclk edge, which is what pclk_fwd's own period already gives at
  # the pins. Flat timing across both levels checks the same paths on pclk.
  if {$top_mode eq "low"} {
    set_multicycle_path -setup 2 -from $pipe_inputs -to [get_clocks max_pclk$quad]
    set_multicycle_path -hold 1 -from $pipe_inputs -to [get_clocks max_pclk$quad]
  }
}

# LINK LAYER
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports -filter {direction == input} ll_*]
set_input_delay {*}$core_outside -max 250 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set link_outputs [get_ports -filter {direction == output} ll_*]
set_output_delay {*}$core_outside -max 250 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# AHB-LITE
set ahb_inputs [get_ports -filter {direction == input} ahb_*]
set_input_delay {*}$core_outside -max 460 $ahb_inputs
set_input_delay {*}$core_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter {direction == output} ahb_*]
set_output_delay {*}$core_outside -max 460 $ahb_outputs
set_output_delay {*}$core_outside -min 0 $ahb_outputs

# FABRIC FEED-THROUGH
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 375 [get_ports fab_n_*]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_n_*]
set_output_delay {*}$fabric_outside -max 375 [get_ports fab_s_*]
set_output_delay {*}$fabric_outside -min 0 [get_ports fab_s_*]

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
  # Slow scan enable, see above.
  set_max_delay 5000 -from [get_ports scan_en]
}
if {[llength $scan_flops]} {
  # Chain inputs, see above.
  set_max_delay 5000 -from [get_ports {scan_in[*]}]

  # Chain outputs, see above.
  set_max_delay 5000 -to $chain_outputs
}

# RESETS
# Every reset is asserted asynchronously and reaches only reset synchronizers,
# whose release is resynchronized. The wire is bounded to one period of the
# synchronizer's clock, and the hold check has no edge to refer to.
set_max_delay -ignore_clock_latency 625 -from [get_ports core_rst_n]

# Asynchronous reset, see above.
set_false_path -hold -from [get_ports core_rst_n]

# Asynchronous reset of the feed-through, see above.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports fabric_rst_n]

# Asynchronous reset, see above.
set_false_path -hold -from [get_ports fabric_rst_n]
foreach quad $quads {
  # Asynchronous reset of one quad's clock generator and PIPE side, see above.
  set_max_delay -ignore_clock_latency 1000 -from [get_ports pipe${quad}_rst_n]

  # Asynchronous reset, see above.
  set_false_path -hold -from [get_ports pipe${quad}_rst_n]
}

# CROSSINGS INTO THE QUADS
# ctl_rate_go, ctl_rate, ctl_tx_start and ctl_rx_rearm leave the top's core_clk registers and
# enter synchronizers on each quad's PHY clocks, which the quad's view times
# against pipe_max_pclk. The two clocks come from different PLLs, so each
# crossing is bounded to the smaller period (625 ps) and its hold check is
# dropped because the two edges have no fixed relation.
foreach quad $quads {
  # Asynchronous crossing into the PHY clocks of one quad, see above.
  set_max_delay -ignore_clock_latency 625 -from [get_clocks core_clk] -to [get_clocks max_pclk$quad]

  # Asynchronous crossing, see above.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks max_pclk$quad]
}

# CROSSINGS BETWEEN CORE AND FABRIC CLOCKS
# No functional path joins the core and fabric domains. Scan chains do, through
# a lockup latch where a chain passes from one tree to the other, and that path
# is timed only on scan_clk in shift. In the functional modes the two clocks come
# from different PLLs, so the chain segment is bounded to the smaller period
# (625 ps) and its hold check is dropped because the two edges have no fixed
# relation.
foreach {launch capture} {core_clk fabric_clk fabric_clk core_clk} {
  # Scan-only crossing between asynchronous clocks, see above.
  set_max_delay -ignore_clock_latency 625 -from [get_clocks $launch] -to [get_clocks $capture]

  # Asynchronous crossing, see above.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
