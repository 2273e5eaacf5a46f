set design lsp_top
set lanes_per_quad 4
set quad_count 4

# OUTLINE
# Quads stacked on the west edge with channels between them and above and below,
# the RAM column one channel east of them, the logic column east of the RAMs.
set channel 12.0
set quad_x 2.16
# The outline is fixed at RTL freeze, the logic column then at 30% utilization:
# 255.744 x 508 um, 129,918 um2 against the 130,000 um2 of the limits.
set die_width 255.744

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set side_pin_layer M4
set feed_pin_layer M7
set south_pin_layer M5

# PLACEMENT
set place_density 0.62
# Buffering against crosstalk cut the crossbar's long nets over the RAM column into
# 10 um pieces of small buffers, 1.6 ns per mm where the best wire takes 0.32.
set crosstalk_repair 0
# Repairs may spend area on speed: the crossbar's long nets want large buffers.
set area_per_period 10
set place_options {}
set place_padding_masters {}
set buffer_ports 1
set port_buffers_at_pins 0
set macro_halo 2.0
set rank_piece 20.0
set rank_gap 4.0
set tx_strip_width 4.0
# The band of the TX crossbar's first registers across the middle of the logic
# column: 897 registers of about 0.37 um2, about half of its area.
set tx_first_height 18.0
set tx_first_east_gap 10.0
set scan_mode_cell BUFx4_ASAP7_75t_R

# FEED-THROUGH
# Registers of rank r sit in the channel between quads r-1 and r.
set feed_ranks {{*rank1_*} {*rank2_*} {*rank3_*}}
# The port buffer of each north feed-through input, at its rank 1 register.
set feed_port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# Port budgets count from the mean arrival with the 5% derates and no common-path
# credit, so every 100 ps of insertion costs the AHB-Lite inputs 10 ps of setup at SS
# and 10 ps of hold at FF. The tree is built of the fastest buffers.
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 40
set clock_tree_options {-sink_clustering_size 48 -sink_clustering_max_diameter 50 -distance_between_buffers 150}
set hold_margin 10
# Delay buffers on the fabric test mux's scan_clk input, each about 20 ps at SS with
# the next as its load, leave the fabric tree this far before the shift mean.
set shift_delay_cell BUFx4_ASAP7_75t_R
set shift_delay_ps 20.0
set shift_fabric_lead 30.0
set insertion_exclude {}

# AHB-LITE INPUTS
# Their 460 ps budget counts from the mean clock arrival, with the derates over the
# whole insertion and no common-path credit. The tree's long wires are as slow at
# FF as at SS, while its buffers are about 1.5 times faster at FF: on layout H the
# registers' leaf, last of a wire-heavy branch, stood 26.5 ps before the mean at SS
# and only 15.4 ps before it at FF, where their hold counts, and each picosecond of
# hold buffering at FF costs about two of setup at SS. Their leaf is driven
# through a chain of RVT buffers, evenly spaced, from the net five levels above the
# tree's leaf buffer. Of 96 leaves estimated on layout H's tree at SS, TT and FF
# (taps one to three levels higher, one or two RVT or LVT buffers, leaves of SLVT,
# LVT and RVT), two RVT buffers scored best on setup lead at SS less 2.3 times the
# lead at FF, with the registers within 20 ps of the mean at SS and its slew at TT
# under 30 ps (runs/23). With the RTL of runs/24 the routed tops read better the
# later this leaf stood: at SS, -76.2 ps (total -2,674.2) with two chain buffers,
# -60.8 (-1,958.4) with three and -48.3 (-769.0) with four. A later leaf is the
# tree's last, though: core_clk's skew in the top read 68.9 ps with four, and
# 68.4 ps with three on the final RTL, against the limit of 60, so the chain
# keeps two (runs/24).
set ahb_tap_levels 5
set ahb_clock_chain {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set ahb_leaf_cell BUFx12_ASAP7_75t_SL
set ahb_hold_margin 0

# ROUTING
set route_layer_adjustments {M2 0.1 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Global route's estimate of the clock wires reads the tree 45 to 55 ps later than
# the routed layout does, and with the AHB-Lite inputs' known miss (runs/13) the
# worst slack there reached -117 ps in layouts that routed to -87 ps.
set route_start_slack -150
# Routed setup repair keeps 10 ps in hand, since sign-off reads the long wires
# about 4% slower than the flow's extraction (runs/16): one layout left a TX
# crossbar path behind an INVx1 with 209 ps of slew at +3.7 ps.
set routed_setup_margin 10
set routed_hold_margin 5
# Shift is repaired to the margin of the functional modes. The chain inputs of the
# quads, which flat timing reads worse than the flow does, take their own margin
# in the routed ECO below. With the feed-through in its columns, a margin of 20 ps
# found 3,355 endpoints under it in shift and took 8,121 hold buffers; at 5 ps the
# session finds 297 and takes 1,617.
set routed_shift_hold_margin 5
set route_time_limit 3600
# Routed ECO: delay buffers and their delay at FF in ps, smallest first.
# Sign-off's parasitics put the long clock wires later than the flow's own
# extraction with the same totals of resistance and capacitance: on the fifth pass
# each of sign-off's hold figures at FF was 0 to 8.9 ps below the flow's, on the
# AHB-Lite inputs and the TX crossbar's scan enables most. Every endpoint is held
# to 10 ps here, the AHB-Lite inputs too, though each picosecond there costs about
# two of their setup at SS, since a hold miss fails at any clock rate.
set eco_hold_margin 10.0
set ahb_eco_margin 10.0
# In shift the quads' views time their chain inputs against the latency of their
# functional clocks, as they have no arc from scan_clk; flat timing reads those
# inputs 40 to 63 ps worse (runs/15, runs/16). The routed ECO gives them that much
# more, and some room.
set quad_scan_in_eco_margin 75.0
# The top's own chain heads, the registers that take a scan_in port: sign-off read
# the five worst 12.9 ps below the flow (runs/18; scan_in[36] to an AHB-Lite
# register's scan input, -1.7 ps against the flow's +11.2), so they take 25 ps.
set scan_in_eco_margin 25.0
set eco_hold_delays {BUFx2_ASAP7_75t_SL 8.0 BUFx2_ASAP7_75t_L 9.0 BUFx2_ASAP7_75t_R 11.0}
set eco_hold_cells [dict keys $eco_hold_delays]
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# SCAN
# A synchronizer's first stage stays off the chains, so that it feeds its second
# stage alone.
set scan_exclude {*_sync/stage1*}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_enable_fanout 16

# Chains and the scan enable tree run in the logic column, east of the quads and
# halfway across the channel beside them; the feed-through ranks in the channels
# between the quads are reached from it.
proc scan_column_x {} {
  set east 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "lsp_quad"} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  expr {$east / double([[ord::get_db_tech] getDbUnitsPerMicron]) + $::channel / 2}
}

# Nets of the feed-through: the rank registers' D and QN nets, followed through
# inverters and buffers up to the ports.
proc feed_through_nets {} {
  set nets {}
  foreach pattern $::feed_ranks {
    foreach cell [get_cells -quiet $pattern] {
      foreach pin [get_pins -of_objects $cell -filter "name == D || name == QN"] {
        set net [get_nets -quiet -of_objects $pin]
        set steps 0
        while {[llength $net] && $steps < 4} {
          lappend nets $net
          incr steps
          if {[get_property $pin direction] eq "input"} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {![llength $driver] || ![regexp {^(INV|BUF)} [get_property [get_cells -of_objects $driver] ref_name]]} {
              break
            }
            set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
          } else {
            # The register's own scan input, on QN until the chains are stitched, is no load.
            set loads [get_pins -quiet -of_objects $net -filter "direction == input && name != SI"]
            if {[llength $loads] != 1 || ![regexp {^(INV|BUF)} [get_property [get_cells -of_objects $loads] ref_name]]} {
              break
            }
            set pin [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
          }
          set net [get_nets -quiet -of_objects $pin]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# FEED-THROUGH COLUMNS
# Each bit's rank registers stand in their channels straight below the bit's north
# port, which stands above its south port, so that the held M7 wires between them
# run straight down over the quads. Left to the placer, the ranks gathered at both
# ends of the channels, up to 100 um from their bits' ports: the wires then ran
# along the channels to their ends, and at the east end of the channel between
# quads 1 and 2 the router took 9 rounds and most of its 18 minutes. Each register
# stands with the inverter or buffer that its QN drives, and in rank 1 with its
# port buffer, side by side on the free sites nearest its port's x in one of its
# region's rows, the rows taken in turn. With the registers alone in place, the
# placer put their inverters up to 90 um away, and a register's QN wire reached
# 504 ps of slew at SS. They stay where they are put (FIRM), and the placer places
# the rest about them.
proc place_feed_through_columns {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed 0
  set worst 0
  foreach rank {1 2 3} {
    set region [$block findRegion feed_rank$rank]
    set group [$block findGroup feed_rank$rank]
    if {$region eq "NULL" || $group eq "NULL"} {
      error "feed-through columns: no region of rank $rank"
    }
    set pieces {}
    set y_low {}
    set y_high {}
    foreach box [$region getBoundaries] {
      lappend pieces [list [$box xMin] [$box xMax]]
      set y_low [expr {$y_low eq "" ? [$box yMin] : min($y_low, [$box yMin])}]
      set y_high [expr {$y_high eq "" ? [$box yMax] : max($y_high, [$box yMax])}]
    }
    set pieces [lsort -integer -index 0 $pieces]
    # Rows of the channel, and the sites that cells (taps) already hold in them.
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
      }
    }
    if {[dict size $rows] == 0} {
      error "feed-through columns: no row in the channel of rank $rank"
    }
    set taken {}
    foreach y [dict keys $rows] {
      dict set taken $y {}
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
    # Each register by the x of its north port, with the cells it stands with, west
    # to east: its port buffer, itself, the cell its QN drives.
    set clusters {}
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      # The database escapes the brackets of a bus bit.
      set name [string map [list "\\" ""] [$inst getName]]
      if {![regexp "rank${rank}_(\[a-z\]+)(\\\[(\[0-9\]+)\\\])?" $name -> field - bit]} {
        error "feed-through columns: cannot read the bit of [$inst getName]"
      }
      set port [expr {$bit eq "" ? "fab_n_$field" : "fab_n_${field}\[$bit\]"}]
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "feed-through columns: no port $port for [$inst getName]"
      }
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      set cells {}
      set driver [feed_through_neighbour [$inst findITerm D] input]
      if {$driver ne "" && [$driver getGroup] eq $group} {
        lappend cells $driver
      }
      lappend cells $inst
      set load [feed_through_neighbour [$inst findITerm QN] output]
      if {$load ne ""} {
        lappend cells $load
      }
      lappend clusters [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $cells]
    }
    set row_list [lsort -integer [dict keys $rows]]
    set turn 0
    foreach entry [lsort -integer -index 0 $clusters] {
      lassign $entry target cells
      set width 0
      foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
      }
      set best {}
      # Rows in turn from this register's, so that neighbouring bits share no row.
      for {set step 0} {$step < [llength $row_list]} {incr step} {
        set y [lindex $row_list [expr {($turn + $step) % [llength $row_list]}]]
        lassign [dict get $rows $y] row_x_low row_x_high site orient
        foreach piece $pieces {
          lassign $piece piece_low piece_high
          set low [expr {max($piece_low, $row_x_low)}]
          set high [expr {min($piece_high, $row_x_high) - $width}]
          if {$high < $low} {
            continue
          }
          # The site nearest the target in this piece, then outwards to a free one.
          set x [expr {max($low, min($target - $width / 2, $high))}]
          set x [expr {$row_x_low + (($x - $row_x_low) / $site) * $site}]
          if {$x < $low} {
            set x [expr {$x + $site}]
          }
          foreach direction {1 -1} {
            for {set candidate $x} {$candidate >= $low && $candidate <= $high} {incr candidate [expr {$direction * $site}]} {
              set free 1
              foreach span [dict get $taken $y] {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                  set free 0
                  break
                }
              }
              if {$free} {
                set distance [expr {abs($candidate + $width / 2 - $target)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                  set best [list $distance $candidate $y $orient]
                }
                break
              }
            }
          }
        }
        if {$best ne "" && [lindex $best 0] <= $width} {
          break
        }
      }
      if {$best eq ""} {
        error "feed-through columns: no free site for the cells of [[lindex $cells 0] getName]"
      }
      lassign $best distance x y orient
      foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        set x [expr {$x + [[$cell getMaster] getWidth]}]
        incr placed
      }
      dict lappend taken $y [list [expr {$x - $width}] $x]
      set worst [expr {max($worst, $distance)}]
      incr turn
    }
  }
  puts [format "feed-through columns: %d cells below their ports, the farthest %.2f um off" \
    $placed [expr {$worst / double($dbu)}]]
}

# The one-input cell on the other side of a register's pin: the driver of its D
# (direction input) or the only load of its QN besides the register's own scan
# input (direction output); empty if there is none.
proc feed_through_neighbour {iterm direction} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {($direction eq "input" && [$other isOutputSignal]) || ($direction eq "output" && [$other isInputSignal])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  set inst [lindex $found 0]
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# The feed-through is wired on M7 over the quads with no repeaters, which could only
# stand in the channels. PIPE nets run straight from each port to its quad's pin.
proc level_place_setup {} {
  # PORT BUFFERS OF THE FEED-THROUGH
  # The port buffers go in ahead of placement, where they leave the held nets
  # alone. A north input that reaches a rank 1 register straight gets its buffer
  # here, in that register's rank group, so that it stands at the register, where
  # the M7 wire ends. Hold repair has put buffers at only some of these inputs;
  # 41 had none in the fifth pass.
  if {$::env(STAGE) eq "3_place"} {
    set block [ord::get_db_block]
    set inserted 0
    foreach port [get_ports -filter "direction == input" fab_n_*] {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
      if {[llength $loads] != 1} {
        continue
      }
      set register [$block findInst [get_full_name [get_cells -of_objects $loads]]]
      if {[[$register getMaster] isSequential] == 0} {
        continue
      }
      insert_buffer -buffer_cell $::feed_port_buffer -load_pins $loads \
        -buffer_name feed_port_buffer -net_name feed_port
      set driver [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == output"]
      set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {[$register getGroup] ne "NULL"} {
        [$register getGroup] addInst $buffer
      }
      incr inserted
    }
    puts "feed-through: $inserted port buffers at rank 1 registers"
  }

  set nets [feed_through_nets]
  set_dont_touch $nets
  hook_route_layers $nets M7
  set pipe_nets {}
  foreach port [get_ports pipe*] {
    lappend pipe_nets {*}[get_nets -quiet -of_objects $port]
  }
  set_dont_touch $pipe_nets
  puts "feed-through: [llength $nets] nets on M7 without repeaters, [llength $pipe_nets] PIPE nets held"

  # Repair leaves the drivers of held nets as synthesis made them, and an INVx1
  # drove a rank's wire over a quad with 640 ps of slew. Every smaller inverter or
  # buffer that drives a held feed-through net takes the x3 size. The x4 size drew
  # more hold buffers into the rank regions than they hold.
  set sized 0
  foreach net $nets {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind size library] && $size < 3} {
        set strong [[ord::get_db] findMaster ${kind}x3_$library]
        if {$strong ne "NULL" && [$strong getName] ne $master} {
          $inst swapMaster $strong
          incr sized
        }
      }
    }
  }
  puts "feed-through: $sized drivers taken to the x3 size"
  if {$::env(STAGE) eq "3_place"} {
    place_feed_through_columns
  }

}

# CLOCK ROOTS
# The test muxes of both trees and the scan clock's port buffer stand beside the
# clock pins at the middle of the east edge, one above the other, so that scan_clk
# reaches both roots over a few microns and neither tree starts behind the other.
proc level_place_roots {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set x [expr {[$pin_box xMin] / double($dbu) - 6.0}]
  set y [expr {[$pin_box yMin] / double($dbu)}]
  set roots {}
  foreach name {u_test_mux_core/u_cell u_test_mux_fabric/u_cell} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock roots: no $name"
    }
    lappend roots $inst
  }
  foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set inst [$iterm getInst]
      if {[lsearch -exact $roots $inst] < 0} {
        lappend roots $inst
      }
    }
  }
  set offset 0.0
  foreach inst $roots {
    place_on_site $inst $x [expr {$y + $offset}]
    set offset [expr {$offset + 0.54}]
  }
  puts "clock roots: [llength $roots] cells beside the clock pins"
}

# Registers that take an AHB-Lite input, through logic or not.
proc ahb_input_registers {} {
  set inputs [get_ports -filter "direction == input" ahb_*]
  return [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat] -filter "is_sequential == true"]
}

# HOLD AT THE FEED-THROUGH INPUTS
# Rank 1 takes the north ports straight off their M7 wires, whose delay is not enough
# for hold against the mean clock arrival. Hold repair may put a buffer at each of
# these registers' inputs, where the wire ends in the channel.
# The rank registers' own chain hops leave their QN nets for the next register's
# SI a few microns away, and missed hold at FF with the net held; these nets are
# opened too, so that a hold buffer can stand at the SI pin.
proc level_hold_setup {} {
  # Hold on the AHB-Lite inputs is left out of the repairs with a margin: the tree
  # stage repairs it apart to a margin of its own, and the routed ECO mends the rest.
  if {$::env(MODE) ne "shift"} {
    set_false_path -hold -from [get_ports -filter "direction == input" ahb_*]
  }

  set nets {}
  foreach port [get_ports -quiet fab_n_*] {
    lappend nets {*}[get_nets -quiet -of_objects $port]
  }
  set hops 0
  foreach pattern $::feed_ranks {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == SI"] {
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] && [string match *rank* [get_name [get_cells -of_objects $driver]]]} {
        lappend nets $net
        incr hops
      }
    }
  }
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  puts "feed-through: [llength $nets] nets open to hold repair, $hops of them scan hops between ranks"

  # Hold buffers behind the tree are taken from the LVT buffers, whose delay grows
  # little from FF to SS, and which leave the SLVT share to setup: SLVT ones, 9,400
  # in one layout, took the share to 34%. The AHB-Lite inputs' own pass takes SLVT.
  # The routed repair takes SLVT, as before: with LVT its rounds were undone, and
  # the undone rounds left 200 to 300 hold buffers overlapping their neighbours.
  if {[string match final* $::env(STAGE)]} {
    set_dont_use [get_lib_cells -quiet {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_R}]
  } else {
    set_dont_use [get_lib_cells -quiet {BUF*_ASAP7_75t_SL BUF*_ASAP7_75t_R}]
  }
}
