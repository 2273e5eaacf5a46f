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
set insertion_exclude {}

# AHB-LITE INPUTS
# Their 460 ps budget counts from the mean clock arrival, with the derates over the
# whole insertion and no common-path credit: about 33 ps of setup at SS and 21 ps of
# hold at FF. Each picosecond of hold buffering at FF costs about two at SS.
set ahb_lead 15.0
set ahb_leaf_cell BUFx12f_ASAP7_75t_SL
set ahb_hold_margin 0

# ROUTING
set route_layer_adjustments {M2 0.1 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Global route's estimate of the clock wires reads the tree 45 to 55 ps later than
# the routed layout does, and with the AHB-Lite inputs' known miss (runs/13) the
# worst slack there reached -117 ps in layouts that routed to -87 ps.
set route_start_slack -150
set routed_hold_margin 5
# Shift has 10 ns of setup room, and the routed shift hold at the chain inputs read
# 9 ps worse in the flat timing session than in the flow's own, so shift is repaired
# with a wider margin.
set routed_shift_hold_margin 20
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
