# QUADS IN THE FLAT TOP
# The top's constraints see each quad through its timing view. Read flat, every
# copy gets the clocks and crossings of the quad's own constraints for the mode,
# named after the copy's PHY clock (pclk0, pclk_div2_0 and so on).
set flat_mode $::env(MODE)

foreach quad {0 1 2 3} {
  set clkgen u_quad$quad/u_clkgen
  if {[llength [get_cells -quiet $clkgen/u_pclk_or/u_cell]] == 0} {
    error "flat constraints: no clock generator in u_quad$quad"
  }
  if {$flat_mode eq "shift"} {
    # FORWARDED PCLK IN SHIFT
    # The top derives pclk_fwd from the quad's scan clock at the PHY port, which
    # the quad's test mux cuts off when read flat. It is redefined from the pclk
    # mux output, where scan_clk arrives through the quad's own scan_clk pin.
    create_generated_clock -name pclk_fwd$quad -combinational -source [get_pins $clkgen/u_pclk_or/u_cell/Y] \
      -master_clock scan_clk [get_ports pipe${quad}_pclk]
    set_propagated_clock [get_clocks pclk_fwd$quad]
    continue
  }

  # DIVIDED PCLK
  set root [get_ports pipe${quad}_max_pclk]
  set divided pclk_div2_$quad
  create_generated_clock -name $divided -source $root -master_clock max_pclk$quad \
    -divide_by 2 [get_pins $clkgen/u_div_gate/u_cell/Y]
  set_clock_uncertainty -setup 60 [get_clocks $divided]
  set_clock_uncertainty -hold 8 [get_clocks $divided]

  # PCLK
  if {$flat_mode eq "high"} {
    # Divided branch idle at Gen5 and Gen6
    set_sense -type clock -stop_propagation -clocks [get_clocks $divided] \
      [get_pins $clkgen/u_slow_gate/u_cell/GCLK]
    set pclk_master max_pclk$quad
    set pclk_source $root
    set pclk_period 1000
  } else {
    # Undivided branch idle at Gen1 to Gen4
    set_sense -type clock -stop_propagation -clocks [get_clocks max_pclk$quad] \
      [get_pins $clkgen/u_fast_gate/u_cell/GCLK]
    set pclk_master $divided
    set pclk_source [get_pins $clkgen/u_div_gate/u_cell/Y]
    set pclk_period 2000
  }
  set pclk pclk$quad
  create_generated_clock -name $pclk -combinational -source $pclk_source -master_clock $pclk_master \
    [get_pins $clkgen/u_pclk_or/u_cell/Y]
  set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks $pclk]
  set_clock_uncertainty -hold 8 [get_clocks $pclk]

  # FORWARDED PCLK
  # The top derives pclk_fwd from max_pclk at the port, which flat lets the
  # latency search run through the divider in high mode too. It is redefined,
  # under its own name so that the port delays stay, as the quad defines it.
  create_generated_clock -name pclk_fwd$quad -combinational -source [get_pins $clkgen/u_pclk_or/u_cell/Y] \
    -master_clock $pclk [get_ports pipe${quad}_pclk]
  set_propagated_clock [get_clocks [list $divided $pclk pclk_fwd$quad]]

  # PIPE
  # PclkChangeOk has no phase to max_pclk, as in the quad
  set_false_path -from [get_ports pipe${quad}_pclk_change_ok[*]]

  # CROSSINGS INSIDE THE QUAD
  # The top bounds core_clk into max_pclk; the quad's other crossings follow.
  # Asynchronous crossing from the PHY clock, as in the quad
  set_max_delay -ignore_clock_latency 625 -from [get_clocks max_pclk$quad] -to [get_clocks core_clk]
  # Asynchronous crossing, as in the quad
  set_false_path -hold -from [get_clocks max_pclk$quad] -to [get_clocks core_clk]
  foreach {launch capture} [list core_clk $pclk $pclk core_clk] {
    # Asynchronous crossing between core_clk and pclk, as in the quad
    set_max_delay -ignore_clock_latency 625 -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing, as in the quad
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# SCAN FLOP DATA PINS
# The top's constraints find only its own scan flops; in shift those of the quads
# are released alike, for the same reason.
if {$flat_mode eq "shift"} {
  set quad_flop_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*} u_quad*/*] \
    -filter {lib_pin_name == D}]
  if {[llength $quad_flop_data] == 0} {
    error "flat constraints: no scan flops in the quads"
  }
  set_false_path -to $quad_flop_data
}
