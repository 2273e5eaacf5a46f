# QUADS IN THE FLAT TOP
# The top's constraints see each quad through its timing view. Read flat, every
# copy gets the clocks and exceptions of the quad's own constraints for the mode,
# set on the copy's leaf pins. Clocks are named after the copy's PHY clock
# (pclk0, pclk_div2_0 and so on). Each exception's pins are counted in
# quad_exceptions.tsv, and the values that the quad's case analysis gives its
# test pins are checked once every constraint is read.
set flat_mode $::env(MODE)
set exception_list [open $::env(TIMING_OUT)/quad_exceptions.tsv w]
puts $exception_list "quad\tmode\texception\tpins"
set ::quad_case_expected {}

# Leaf input pins behind a pin of a copy, which the quad's constraints name as a port.
proc quad_port_loads {quad port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $quad/$port] -filter {direction == input}]
  if {[llength $loads] == 0} {
    error "flat constraints: no load on $quad/$port"
  }
  return $loads
}

# D pins of a copy's flops of the given cells, as the quad's shift constraints find them.
proc quad_flop_data {quad cells} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $cells" $quad/*] \
    -filter {lib_pin_name == D}]
  if {[llength $pins] == 0} {
    error "flat constraints: no $cells flop in $quad"
  }
  return $pins
}

proc listed {quad exception pins} {
  puts $::exception_list [join [list $quad $::flat_mode $exception [llength $pins]] \t]
  return $pins
}

foreach quad {0 1 2 3} {
  set copy u_quad$quad
  set clkgen $copy/u_clkgen
  if {[llength [get_cells -quiet $clkgen/u_pclk_or/u_cell]] == 0} {
    error "flat constraints: no clock generator in $copy"
  }

  # TEST MODE
  if {$flat_mode eq "shift"} {
    lappend ::quad_case_expected $copy scan_mode 1 $copy scan_en 1
  } else {
    lappend ::quad_case_expected $copy scan_mode 0
  }

  # SHIFT
  if {$flat_mode eq "shift"} {
    # Scan flop D pins, as in the quad: with scan_en at 1 only SI is captured.
    set_false_path -to [listed $copy scan_flop_data [quad_flop_data $copy SDFH*]]

    # Synchronizer first stages, as in the quad: plain flops off the chains, so
    # nothing they take in shift is shifted out or reaches a chain.
    set_false_path -to [listed $copy plain_flop_data [quad_flop_data $copy DFFHQN*]]

    foreach port {core_rst_n pipe_rst_n} {
      set loads [listed $copy $port [quad_port_loads $copy $port]]
      # Reset held released through shift and asserted asynchronously, as in the quad.
      set_max_delay -ignore_clock_latency 10000 -through $loads

      # Asynchronous reset, as in the quad.
      set_false_path -hold -through $loads
    }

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
  # The top times PclkChangeOk against pclk_fwd, to which it has no phase. The
  # wire to the synchronizers is bounded to one max_pclk period, as in the quad.
  set loads [listed $copy pipe_pclk_change_ok [quad_port_loads $copy {pipe_pclk_change_ok[*]}]]
  set_max_delay -ignore_clock_latency 1000 -through $loads

  # Asynchronous input, as in the quad.
  set_false_path -hold -through $loads

  # RESETS
  foreach {port bound} {core_rst_n 625 pipe_rst_n 1000} {
    set loads [listed $copy $port [quad_port_loads $copy $port]]
    # Asynchronous reset into the copy's reset synchronizers, bounded as in the quad.
    set_max_delay -ignore_clock_latency $bound -through $loads

    # Asynchronous reset, as in the quad.
    set_false_path -hold -through $loads
  }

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
close $exception_list
