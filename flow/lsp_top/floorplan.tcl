source flow/common.tcl
source flow/lsp_top/setup.tcl

load_libraries
read_verilog $::env(NETLIST)
link_design $design
load_constraints high

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# MACROS BY QUERY
# Quad k is the instance of lsp_quad whose name ends in k; a RAM's lane is the
# last number in its name.
set quads {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
  if {[$master getName] eq "lsp_quad"} {
    dict set quads $index $inst
    set quad_master $master
  } else {
    dict set rams $index $inst
    set ram_master $master
  }
}
if {[dict size $quads] != $quad_count || [dict size $rams] != $quad_count * $lanes_per_quad} {
  error "floorplan: found [dict size $quads] quads and [dict size $rams] RAMs"
}
set quad_width [microns [$quad_master getWidth]]
set quad_height [microns [$quad_master getHeight]]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set slice [expr {$quad_height / $lanes_per_quad}]

# OUTLINE
set die_height [expr {$quad_count * $quad_height + ($quad_count + 1) * $channel}]
set ram_x [expr {$quad_x + $quad_width + $channel}]
set logic_x [expr {$ram_x + $ram_width + $channel}]
set cell_area [standard_cell_area]
set logic_width [expr {$die_width - $logic_x}]
puts [format "cell area %.1f um2 (flops at scan size), die %.3f x %.3f um, logic column %.1f um at %.1f%%" \
  $cell_area $die_width $die_height $logic_width [expr {100.0 * $cell_area / ($logic_width * $die_height)}]]
set core_top [expr {floor($die_height / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Quad k from the north, each RAM at its lane's slice with its pins turned east.
# place_macro moves each block by less than a track pitch so that its pins stand on
# the top's tracks; placed exactly, 4,252 block pins had no access point for the router.
proc quad_y {k} {
  expr {$::die_height - ($k + 1) * ($::quad_height + $::channel)}
}
dict for {k inst} $quads {
  place_macro -macro_name [$inst getName] -location [list $quad_x [quad_y $k]] -orientation R0
}
# The RAMs of a quad stand a whole number of M4 tracks apart, so that one shift puts
# the pins of all four on tracks without overlap. Their M4 obstructions cover the
# whole block, so the gap between two of them keeps the wide-metal spacing (72 nm);
# the 32 nm of a one-track step broke it at every joint. The stack is centred on
# its quad.
lassign $track_grid(M4) track_offset track_pitch
set ram_gap 0.072
set ram_pitch [expr {ceil(($ram_height + $ram_gap) / $track_pitch - 1e-6) * $track_pitch}]
set ram_overhang [expr {(($lanes_per_quad - 1) * $ram_pitch + $ram_height - $quad_height) / 2.0}]
dict for {lane inst} $rams {
  set k [expr {$lane / $lanes_per_quad}]
  set i [expr {$lane % $lanes_per_quad}]
  set y [expr {[quad_y $k] - $ram_overhang + ($lanes_per_quad - 1 - $i) * $ram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation MY
}
foreach inst [concat [dict values $quads] [dict values $rams]] {
  $inst setPlacementStatus FIRM
}

# PINS
# PIPE pins of quad k face the quad's own pins at the same height. Link-layer bytes
# leave at the height of their lane slot: byte b belongs to logical lane b mod 16.
# The clock pins and scan_mode stand together at the middle of the east edge, where
# the test muxes put scan_clk on both trees' roots.
set pipe_groups {}
dict for {k inst} $quads {
  foreach mterm [$quad_master getMTerms] {
    set name [$mterm getName]
    if {![string match pipe_* $name]} {
      continue
    }
    set box [$mterm getBBox]
    set y [expr {[quad_y $k] + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set port pipe${k}_[string range $name 5 end]
    if {[$block findBTerm $port] ne "NULL"} {
      lassign $::track_grid($side_pin_layer) offset pitch
      place_pin -pin_name $port -layer $side_pin_layer -location [list 0 [snap_to_track $y $offset $pitch]] -force_to_die_boundary
    }
  }
}

set link_lanes [expr {$quad_count * $lanes_per_quad}]
set east_lanes {}
set east_shared {}
set ahb {}
set north {}
set north_shared {}
set south {}
set south_shared {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [port_bit $name] base bit
  switch -glob $base {
    pipe* { }
    ll_tx_data - ll_rx_data { dict lappend east_lanes [expr {($bit / 8) % $link_lanes}] $name }
    ll_tx_k - ll_tx_os - ll_rx_k - ll_rx_os { dict lappend east_lanes [expr {$bit % $link_lanes}] $name }
    ll_* - core_* - fabric_clk - scan_clk - scan_mode { lappend east_shared $name }
    ahb_* { lappend ahb $name }
    fab_n_* { lappend north $name }
    fabric_* { lappend north_shared $name }
    fab_s_* { lappend south $name }
    default { lappend south_shared $name }
  }
}
dict for {lane names} $east_lanes {
  set k [expr {$lane / $lanes_per_quad}]
  set i [expr {$lane % $lanes_per_quad}]
  set high [expr {[quad_y $k] + ($lanes_per_quad - $i) * $slice - 0.5}]
  place_edge_pins east $side_pin_layer $names [expr {$high - $slice + 1.0}] $high
}
set middle [expr {[quad_y [expr {$quad_count / 2 - 1}]] - $channel}]
place_edge_pins east $side_pin_layer $east_shared [expr {$middle + 0.5}] [expr {$middle + $channel - 0.5}]
place_edge_pins east $side_pin_layer $ahb 0.5 [expr {$channel - 0.5}]
place_edge_pins north $feed_pin_layer $north [expr {$quad_x + 1.0}] [expr {$quad_x + $quad_width - 1.0}]
place_edge_pins north $feed_pin_layer $north_shared [expr {$ram_x}] [expr {$ram_x + $ram_width}]
place_edge_pins south $feed_pin_layer $south [expr {$quad_x + 1.0}] [expr {$quad_x + $quad_width - 1.0}]
place_edge_pins south $south_pin_layer $south_shared [expr {$logic_x + 1.0}] [expr {$die_width - 1.0}]

# FEED-THROUGH RANKS
# Each rank's registers are held in the channel below its quad by a region.
set rank 0
foreach pattern $feed_ranks {
  incr rank
  set members [get_cells -quiet $pattern]
  if {[llength $members] == 0} {
    puts "feed-through rank $rank: no register matches $pattern"
    continue
  }
  # The region is cut into pieces with gaps between them, where the clock tree's leaf
  # buffers can stand among the registers. Without them the leaves went to the ends
  # of the channel and the ranks' clocks spread over 150 ps.
  set region [odb::dbRegion_create $block feed_rank$rank]
  set y_low [expr {[quad_y [expr {$rank - 1}]] - $channel}]
  for {set x $quad_x} {$x < $quad_x + $quad_width} {set x [expr {$x + $rank_piece + $rank_gap}]} {
    set x_high [expr {min($x + $rank_piece, $quad_x + $quad_width)}]
    odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round(($y_low + $channel) * $dbu)}]
  }
  set group [odb::dbGroup_create $region feed_rank$rank]
  foreach cell $members {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "feed-through rank $rank: [llength $members] registers in the channel at y $y_low"
}

# TX LANE REGISTERS
# The TX crossbar's last registers drive the quads' pins, which take their inputs
# late in the cycle. Left free, the placer put them between the two logical lanes
# that reversal chooses from, half the outline away from their quad. Each quad's
# registers are held in a strip beside its RAMs, so that the vertical crossing runs
# from the crossbar's first registers to these.
set lane_fields {lane_data 40 lane_k 5 lane_os 5 lane_count 3 lane_skp 3 lane_valid 1 reversal_select 1}
set strip_x [expr {$ram_x + $ram_width + $macro_halo}]
dict for {k inst} $quads {
  set members {}
  dict for {field bits} $lane_fields {
    for {set lane [expr {$k * $lanes_per_quad}]} {$lane < ($k + 1) * $lanes_per_quad} {incr lane} {
      for {set bit [expr {$lane * $bits}]} {$bit < ($lane + 1) * $bits} {incr bit} {
        lappend members {*}[get_cells -quiet "u_tx_crossbar/${field}\\\[$bit\\\]*"]
      }
    }
  }
  set region [odb::dbRegion_create $block tx_lanes$k]
  odb::dbBox_create $region [expr {round($strip_x * $dbu)}] [expr {round([quad_y $k] * $dbu)}] \
    [expr {round(($strip_x + $tx_strip_width) * $dbu)}] [expr {round(([quad_y $k] + $quad_height) * $dbu)}]
  # So does the quad's copy of the sequencer's rate register, which the quad takes
  # into a synchronizer within one core_clk period, and the gate of its scan clock.
  for {set bit [expr {$k * 3}]} {$bit < ($k + 1) * 3} {incr bit} {
    lappend members {*}[get_cells -quiet "u_rate_sequencer/ctl_rate\\\[$bit\\\]*"]
  }
  set scan_gate [get_cells -quiet "g_quad_scan_clock\\\[$k\\\].u_gate/u_cell"]
  if {[llength $scan_gate] != 1} {
    error "floorplan: no scan clock gate for quad $k"
  }
  lappend members $scan_gate
  # The gate that selects each register's input joins it, so that the wires from the
  # first registers run to the strip and not the select back out of it.
  set selects {}
  foreach cell $members {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]] -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {![string match {*DFF*} [get_property $gate ref_name]] && ![string match {SDF*} [get_property $gate ref_name]] \
        && [lsearch -exact $selects $gate] < 0} {
        lappend selects $gate
      }
    }
  }
  set group [odb::dbGroup_create $region tx_lanes$k]
  foreach cell [concat $members $selects] {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "TX lane registers of quad $k: [llength $members] in the strip at x $strip_x, with [llength $selects] select gates"
}

# TX CROSSBAR FIRST REGISTERS
# The first register of logical lane l drives lane l's output register beside quad
# l / 4, and with reversal lane 15 - l's beside quad 3 - l / 4. The two lie on either
# side of the outline's middle, as far from it as each other. Left free, the placer
# put each lane's first registers near its own quad, so that the reversed path ran
# the whole column: up to 390 um, and -50.1 ps at SS in a layout whose only change
# was a small one to the deskew. Held in a band across the middle of the logic
# column, every path from a first register to either output register is at most
# half the column long. Its inputs come from the skid buffer, whose bytes stand at
# their lane slots, and are no longer than that either. The band begins east of the
# TX lane strips, since a placement check gives a cell in two regions to neither,
# and stops short of the east edge, where the clock and control pins stand.
set first_members [get_cells -quiet "u_tx_crossbar/stage1_*"]
if {[llength $first_members] == 0} {
  error "floorplan: no first register of the TX crossbar"
}
set first_y [expr {$die_height / 2.0 - $tx_first_height / 2.0}]
set region [odb::dbRegion_create $block tx_first]
odb::dbBox_create $region [expr {round(($strip_x + $tx_strip_width) * $dbu)}] [expr {round($first_y * $dbu)}] \
  [expr {round(($die_width - $tx_first_east_gap) * $dbu)}] [expr {round(($first_y + $tx_first_height) * $dbu)}]
set group [odb::dbGroup_create $region tx_first]
foreach cell $first_members {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts [format "TX crossbar first registers: %d in the band at y %.1f to %.1f" [llength $first_members] $first_y \
  [expr {$first_y + $tx_first_height}]]

# TAPS
# Row pieces under 14 um, as in the strip between the quads and the RAMs, are dropped,
# so that no cell lands out of a tap's reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# POWER
# M1 and M2 rails, M5 straps in the logic column and over the RAMs, M6 and M7 straps,
# and M8 and M9 meshes fed at the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals, so each is half covered. With 1.6 um straps on a 20 um
# pitch, M9 alone took 15 of the 30 mV between a bump and quad 2. M8's 4 um pitch
# divides the quads' 124 um and the bumps' 40 um, so that a strap of each net passes
# 1 um from the middle of every quad and from every row of bumps.
set pin_box [[lindex [[$quad_master findMTerm VDD] getMPins] 0] getBBox]
set pin_middle [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set mesh_offset [expr {round(fmod([quad_y 0] + $pin_middle + 1.0, 4.0) * $dbu) / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 1.0 -pitch 4.0 -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sign-off feeds each quad's current in at the middle of its M5 pins, which lie up to
# 2.2 um of thin M5 from the core's nearest M6 strap, a different distance on each
# quad. Over the quads, M6 keeps the core's pitch but is laid from each quad's own
# origin, with a pair astride the middle of the pins. Twice the density there cut
# another 0.16% of drop, and took 12% of M6's routing resource. The grid reaches the
# die's west edge, since pdngen joined the pieces of the core's M6 left there to
# M7 straps of its own.
set quad_strap_offset [expr {round(fmod($pin_middle - (0.288 + 0.096) / 2, 5.4) * $dbu) / double($dbu)}]
define_pdn_grid -name quads -macro -cells lsp_quad -halo [list $quad_x 0 0 0]
add_pdn_stripe -grid quads -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $quad_strap_offset -starts_with POWER
add_pdn_connect -grid quads -layers {M5 M6}
add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name rams -macro -cells fakeregfile_64x64 -halo 0
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.0 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
pdngen

# SCAN MODE
# Each quad takes scan_mode from a driver of its own, east of the RAM column at the
# height of the quad's pin, on a net that no repair changes. Left to repair, the
# net reached quad 0's pin with 305 ps of slew, over the 282 ps its view allows.
# They are placed once the rows are cut and the grid is built: a fixed cell in a row
# beforehand kept that row whole across the quads, with rails over them. A driver
# and its net take different names, which a netlist reader needs.
dict for {k inst} $quads {
  set iterm [$inst findITerm scan_mode]
  set trunk [$iterm getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_mode_cell] scan_mode_driver$k]
  set net [odb::dbNet_create $block scan_mode_quad$k]
  $iterm disconnect
  $iterm connect $net
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $net
  set pin_box [$iterm getBBox]
  place_on_site $driver [expr {$strip_x + $tx_strip_width + 1.0}] [microns [$pin_box yMin]]
  # Off any tap cell in the same row.
  set moved 1
  while {$moved} {
    set moved 0
    set box [$driver getBBox]
    foreach other [$block getInsts] {
      if {$other eq $driver || [$other getPlacementStatus] eq "NONE" || [[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        $driver setLocation [$other_box xMax] [$box yMin]
        set moved 1
        break
      }
    }
  }
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect

report_cells 2_floorplan
report_figures 2_floorplan
save_stage 2_floorplan
