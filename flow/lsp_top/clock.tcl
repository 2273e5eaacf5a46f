source flow/common.tcl
source flow/lsp_top/setup.tcl

load_stage 3_place
load_constraints high
set_layout_dont_use
set_layout_padding
level_place_setup

# RAM CLOCK PINS
# The tree builder would put the RAMs on a macro tree of their own, balanced apart
# from the registers. Their clock pins are taken off the gate outputs for the tree
# and put back after it, so that each RAM is clocked by its gate from a leaf of the
# register tree.
# Each RAM clock pin loads its gate with 25 fF. An ICGx1 placed among its enable
# logic drove it with a 730 ps slew and made the RAM read path 300 ps late, so the
# gate is sized up and moved beside the pin on the RAM's west edge. With an ICGx4
# the read clocks of six RAMs came up to 14 ps after the latest register and took
# the tree's skew to 61.9 ps. The x6.67 gate, one row high like the x4, drives the
# pin 12 to 15 ps sooner.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_gate_master [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_SL]
set ram_clock_pins {}
set ram_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "lsp_quad"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == true"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set gate [$net_iterm getInst]
        $gate swapMaster $ram_gate_master
        set pin_box [$iterm getBBox]
        $gate setPlacementStatus PLACED
        $gate setLocation [expr {[$pin_box xMin] - round(3.0 * $dbu)}] [$pin_box yMin]
        lappend ram_gates $gate
      }
    }
    lappend ram_clock_pins [list $iterm $net]
  }
}
detailed_placement
foreach gate $ram_gates {
  $gate setPlacementStatus FIRM
}
foreach entry $ram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "RAM clock pins: [llength $ram_clock_pins] taken off their gates for the tree, [llength $ram_gates] gates beside them"

# TEST MUXES
# The muxes at both roots stand in every clock path, and every picosecond of
# insertion costs the port budgets a twentieth of it twice over, so they take the
# fastest threshold voltage.
foreach name {u_test_mux_core/u_cell u_test_mux_fabric/u_cell} {
  set mux [$block findInst $name]
  set master [[$mux getMaster] getName]
  $mux swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _SL]]
}

# TREE
# Each quad's core_clk pin is a sink with the quad's own insertion, from its timing
# view, so the tree reaches it that much earlier than the top's registers. The tree
# is built for balance alone: left to trade skew for setup, it clocked the port
# registers up to 58 ps off the mean arrival that the port budgets count from, and
# hold repair then filled their input paths with buffers.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew -no_timing \
  {*}$clock_tree_options

foreach entry $ram_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}

# RAM READ CLOCKS
# A RAM launches its read data through its clock gate, about 50 ps behind the
# registers that take the data in the RX crossbar. Each read gate is therefore
# clocked from the input of its leaf buffer, one level up the tree.
set read_gates 0
foreach inst [$block getInsts] {
  if {![regexp {u_read_gate\\?/u_cell$} [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  foreach leaf_iterm [$leaf_net getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf [$leaf_iterm getInst]
      set parent_net [[$leaf findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $parent_net
      incr read_gates
    }
  }
}
puts "RAM read gates clocked one level up the tree: $read_gates"

# The mux clock and the port budgets against the mean clock arrival exist only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_HIGH)
set_propagated_clock [all_clocks]

# AHB-LITE INPUTS
# The registers that take the AHB-Lite inputs stand together at their pins. Their
# paths from the port buffers take SLVT cells, the registers too, since the delay
# that hold at FF needs costs least at SS in them and an SLVT flop sets up in half
# the time. The cells are held, since hold repair would otherwise trade the flops
# back to slower ones.
set fast 0
set held {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" ahb_*] -flat] {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_(L|R)$} $master -> base]} {
    set faster [[ord::get_db] findMaster ${base}_SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr fast
    }
  }
  lappend held $inst
}
puts "AHB-Lite inputs: $fast cells on their paths taken to SLVT"

# The registers go on a leaf of their own, driven through the buffers of
# ahb_clock_chain from the net ahb_tap_levels up their branch of the tree. Hold at
# FF and setup at SS both count from the mean arrival, and hold buffers cost about
# twice their FF delay at SS, so the registers gain where their clock is early at
# FF and not at SS. The tree's wires are as slow at FF as at SS, and RVT buffers
# are about twice as fast at FF: tapped above the branch's last wires, a chain of
# them clocks the registers near the mean at SS and before it at FF.
set sinks {}
set clock_pins {}
set sum_x 0
set sum_y 0
foreach cell [ahb_input_registers] {
  set inst [$block findInst [get_full_name $cell]]
  lappend sinks [$inst findITerm CLK]
  lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
  set box [$inst getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
}
set leaf_x [expr {$sum_x / [llength $sinks] / double($dbu)}]
set leaf_y [expr {$sum_y / [llength $sinks] / double($dbu)}]
set tap [[lindex $sinks 0] getNet]
for {set level 1} {$level <= $ahb_tap_levels} {incr level} {
  set driver ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "AHB-Lite inputs: the tree has fewer than $ahb_tap_levels levels above their leaf"
  }
  set tap [[$driver findITerm A] getNet]
}
# The chain starts beside the tap's driver, so that the tap's other sinks see one
# more input pin and not the wire to the registers, and its buffers stand evenly
# along the way to the leaf.
set tap_driver ""
foreach iterm [$tap getITerms] {
  if {[$iterm isOutputSignal]} {
    set tap_driver [$iterm getInst]
  }
}
set box [$tap_driver getBBox]
set chain_x [expr {[$box xMax] / double($dbu) + 1.0}]
set chain_y [expr {[$box yMin] / double($dbu)}]
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $ahb_leaf_cell] clkbuf_ahb_inputs]
set leaf_net [odb::dbNet_create $block clknet_ahb_inputs]
$leaf_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $leaf_net
}
[$leaf findITerm Y] connect $leaf_net
place_on_site $leaf $leaf_x $leaf_y
set source $tap
set step 0
foreach cell $ahb_clock_chain {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_ahb_chain_$step]
  set net [odb::dbNet_create $block clknet_ahb_chain_$step]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set along [expr {double($step) / [llength $ahb_clock_chain]}]
  place_on_site $buffer [expr {$chain_x + $along * ($leaf_x - $chain_x)}] [expr {$chain_y + $along * ($leaf_y - $chain_y)}]
  set source $net
  incr step
}
[$leaf findITerm A] connect $source
global_connect
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk]
set total 0.0
foreach pin $clock_pins {
  set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set lead [expr {$mean - $total / [llength $sinks]}]
foreach inst $held {
  $inst setDoNotTouch 1
}
puts [format "AHB-Lite inputs: %d registers on a %s leaf after %d chain buffers from %s, %d levels up, %.1f ps before the mean" \
  [llength $sinks] $ahb_leaf_cell [llength $ahb_clock_chain] [$tap getName] $ahb_tap_levels $lead]
read_sdc $::env(SDC_HIGH)
set_propagated_clock [all_clocks]

# SCAN CLOCK OF THE FABRIC TREE
# In shift both roots take scan_clk, and the budgets of every port count from the
# mean arrival over both trees, which the core tree's registers set. The fabric
# tree is the shallower, and in one layout its registers launched to the south
# feed-through outputs 110 ps before that mean at SS, where hold repair put up to
# five buffers on each output and took 186 ps of its setup in high. Delay buffers
# on the fabric test mux's scan_clk input, which no functional clock passes, bring
# the fabric tree to within shift_fabric_lead of the mean.
estimate_parasitics -placement
proc mean_below {clock root} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  list [llength $pins] [expr {$total / [llength $pins] - [get_property [get_pins $root] arrival_max_rise]}]
}
lassign [mean_below core_clk u_test_mux_core/u_cell/Y] core_count core_mean
lassign [mean_below fabric_clk u_test_mux_fabric/u_cell/Y] fabric_count fabric_mean
set shift_mean [expr {($core_count * $core_mean + $fabric_count * $fabric_mean) / double($core_count + $fabric_count)}]
set shift_lead [expr {$shift_mean - $fabric_mean}]
set delays [expr {max(0, int(round(($shift_lead - $shift_fabric_lead) / $shift_delay_ps)))}]
set mux [$block findInst u_test_mux_fabric/u_cell]
lassign [$mux getLocation] mux_x mux_y
for {set i 0} {$i < $delays} {incr i} {
  set scan_net [get_nets -of_objects [get_pins u_test_mux_fabric/u_cell/A1]]
  unset_dont_touch $scan_net
  insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins u_test_mux_fabric/u_cell/A1] \
    -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name shift_delay -net_name shift_delay
  set driver [[[$mux findITerm A1] getNet] getITerms]
  foreach iterm $driver {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      [$iterm getNet] setSigType CLOCK
    }
  }
  set_dont_touch $scan_net
}
puts [format "scan clock of the fabric tree: %.1f ps before the shift mean below the muxes at SS, %d delay buffers" \
  $shift_lead $delays]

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
