source flow/common.tcl
source flow/lsp_quad/setup.tcl
source flow/scan_chains.tcl

load_stage 3_place
load_constraints high
set_layout_dont_use
set_layout_padding
level_place_setup

set block [ord::get_db_block]
proc cell_pin {inst pin} {
  [$::block findInst $inst] findITerm $pin
}

# CLOCK GENERATOR
# The cells from the test mux to the pclk OR are pulled together at the middle of
# the pclk registers. The divided branch then loses no time in wires, which low
# rate pays for in its insertion delay.
set pclk_net [[cell_pin u_clkgen/u_pclk_or/u_cell Y] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$pclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set divider_register [get_full_name [get_cells -filter {is_sequential == true} u_clkgen/divider_q*]]
set divider_inverter [[[driver_of [[cell_pin u_clkgen/u_div_gate/u_cell B1] getNet]] getInst] getName]

# The divider's output is the divided clock. Its other loads (the toggle logic and
# the scan chain) move behind a buffer of their own, so that they add no load to the
# clock and hold repair can pad the chain.
set divider_output [[cell_pin $divider_register QN] getNet]
set data_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_clkgen_divider_data_buffer]
set data_net [odb::dbNet_create $block u_clkgen_divider_data]
foreach iterm [$divider_output getITerms] {
  set inst_name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && $inst_name ne $divider_inverter} {
    move_pin $iterm $data_net
  }
}
[$data_buffer findITerm A] connect $divider_output
[$data_buffer findITerm Y] connect $data_net
set generator_cells [list u_clkgen/u_test_mux/u_cell u_clkgen/u_div_clock_gate/u_cell $divider_register \
  $divider_inverter u_clkgen/u_div_gate/u_cell u_clkgen/u_slow_gate/u_cell u_clkgen/u_fast_gate/u_cell \
  u_clkgen/u_pclk_or/u_cell u_clkgen_divider_data_buffer]
foreach cell [get_cells -filter {is_sequential == true} {u_clkgen/*_enable_sync*}] {
  lappend generator_cells [get_full_name $cell]
}
dict for {name master} $generator_masters {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
[$block findInst $divider_inverter] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
set center_x [expr {round($sum_x / $sinks)}]
set center_y [expr {round($sum_y / $sinks)}]
foreach name $generator_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation $center_x $center_y
}
detailed_placement
foreach name $generator_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "clock generator: %d cells at %.1f %.1f um, the middle of %d pclk sinks" \
  [llength $generator_cells] [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}] $sinks]

# TREE
# The skew bound keeps the tree from spending skew on data paths beyond the
# architecture's 60 ps per domain.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew

# The divider clock gate is balanced like a register by the tree builder, which
# puts it at a leaf. Back on the test mux output it starts the divided branch as
# early as the undivided one, so pclk at low rate is late only by the divider.
set max_pclk_root [[cell_pin u_clkgen/u_test_mux/u_cell Y] getNet]
move_pin [cell_pin u_clkgen/u_div_clock_gate/u_cell CLK] $max_pclk_root
set divided_root [[cell_pin u_clkgen/u_div_gate/u_cell Y] getNet]
move_pin [cell_pin u_clkgen/u_slow_gate/u_cell CLK] $divided_root

# FORWARDED CLOCK
# pipe_pclk leaves from the leaf of the pclk tree that clocks the PIPE output
# registers nearest to the port, so that it shares their divider, mux and tree.
set forward [cell_pin u_pclk_forward/u_cell A]
set port_box [[lindex [[$block findBTerm pipe_pclk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set best ""
set best_distance 1e12
foreach cell [get_fanin -to [get_ports {pipe_tx_*}] -flat -only_cells -startpoints_only] {
  if {![get_property $cell is_sequential]} {
    continue
  }
  set leaf [[cell_pin [get_full_name $cell] CLK] getNet]
  set driver [driver_of $leaf]
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$distance < $best_distance} {
    set best $leaf
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "clock: no leaf of the pclk tree clocks a PIPE output register"
}
move_pin $forward $best
puts [format "forwarded clock: from leaf %s, %.1f um from pipe_pclk" [$best getName] [expr {$best_distance / 1000.0}]]

# Repair keeps the drive and Vt of the generator cells.
set_dont_touch [get_cells [concat [dict keys $generator_masters] $divider_inverter]]

# The mux clock and the port budgets against the mean clock arrival exist only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_HIGH)
set_propagated_clock [all_clocks]

# The core test mux's select inverter drives only its mux, which the tree
# builder moved to the root of core_clk. Left where the placer put it, by the
# scan_mode pin 95 um away, it gave 343 ps of slew at the mux.
set mux_cell [$block findInst u_test_mux_core/u_cell]
set mux_inverter [$block findInst u_test_mux_core/u_inv]
$mux_inverter setPlacementStatus PLACED
$mux_inverter setLocation {*}[$mux_cell getLocation]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 4_cts high
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_insertion 4_cts high
report_cells 4_cts
report_figures 4_cts
save_stage 4_cts
