source flow/common.tcl
source flow/lsp_top/setup.tcl

# The hold misses that routed repair leaves, on held nets or beside full regions,
# are mended here on the routed database at the fast corner: a delay buffer at each
# failing pin, placed beside it, and only the nets that changed routed again. One
# session for each mode, high, then low, then shift, which fills and writes the
# netlist. This stands in for the low session of routed repair, whose undone
# rounds left hold buffers overlapping their neighbours.
set mode $::env(MODE)
load_stage final FF
set ::clock_tree_built 1
load_constraints $mode
set_layout_dont_use
set_layout_padding
level_place_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}

# FAILING PINS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The AHB-Lite input registers take a margin of their own, since each picosecond of
# hold there costs two of setup.
set ahb_registers {}
if {$mode ne "shift"} {
  foreach cell [ahb_input_registers] {
    dict set ahb_registers [get_full_name $cell] 1
  }
}
set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
if {$mode eq "shift"} {
  lappend paths {*}[find_timing_paths -path_delay min -to [get_pins u_quad*/scan_in*] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $quad_scan_in_eco_margin]
  lappend paths {*}[find_timing_paths -path_delay min -from [get_ports scan_in*] -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $scan_in_eco_margin]
}
set failing {}
set seen {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set pin_name [get_full_name $pin]
  # An output port takes its delay at the input of the one-input cell that drives
  # it, since the port's own net may be a long held feed-through wire: in shift the
  # fabric tree's registers launch to the south ports about 100 ps before the core
  # tree's mean arrival, which their hold counts from, and with the ranks in their
  # bits' columns the wires to the south ports lost their runs along the channel.
  if {[string first / $pin_name] < 0} {
    set port [get_ports -quiet $pin_name]
    if {![llength $port] || [get_property $port direction] ne "output"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects $driver] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $inputs] != 1} {
      puts "routed ECO $mode: output $pin_name under its margin, but not driven by a one-input cell"
      continue
    }
    set pin $inputs
    set pin_name [get_full_name $pin]
  }
  if {[dict exists $seen $pin_name]} {
    continue
  }
  dict set seen $pin_name 1
  set margin $eco_hold_margin
  if {[dict exists $ahb_registers [get_full_name [get_cells -of_objects $pin]]]} {
    set margin $ahb_eco_margin
  } elseif {$mode eq "shift" && [string match {u_quad*/scan_in*} $pin_name]} {
    set margin $quad_scan_in_eco_margin
  } elseif {$mode eq "shift" && [string match {scan_in*} [get_full_name [get_property $path startpoint]]]} {
    set margin $scan_in_eco_margin
  }
  set slack [get_property $path slack]
  if {$slack < $margin} {
    lappend failing [list $pin_name $slack $margin]
  }
}
puts "routed ECO $mode: [llength $failing] hold endpoints under their margin"

# DELAY BUFFERS
# Each takes the smallest cell whose delay at FF covers the miss and the margin; a
# miss beyond the largest gets a chain of them.
global_route -start_incremental

# DRIVERS OF LONG HELD WIRES
# Repair leaves the held feed-through nets alone, and sign-off read the slew at
# the end of the longest of them 11% above the flow's extraction: 326.3 ps on a
# 220 um wire from an INVx5, against a limit of 320 (runs/16). In the first
# session each inverter or buffer that drives more than 180 um of routed held
# feed-through wire takes the x8 size, and its nets are routed again below; the
# later sessions mend any hold that this takes.
set long_held_wire 180.0
set resized {}
if {$mode eq "high"} {
  foreach net [feed_through_nets] {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL"} {
      error "routed ECO: no net [get_full_name $net] in the database"
    }
    set wire [$db_net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $long_held_wire * $dbu} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind size library] && $size < 8} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x8_$library]
        # A driver held in its feed-through column is let go, so that legalizing
        # can find room for its larger size.
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
        }
        lappend resized $inst
      }
    }
  }
}
puts "routed ECO $mode: [llength $resized] drivers of long held wires taken to the x8 size"

foreach entry $failing {
  lassign $entry pin_name slack margin
  set needed [expr {$margin - $slack}]
  set pin [get_pins $pin_name]
  unset_dont_touch [get_nets -of_objects $pin]
  # A held register, such as an AHB-Lite input register, is let go for the insertion.
  set iterm [$block findITerm $pin_name]
  set load [$iterm getInst]
  set held [$load isDoNotTouch]
  $load setDoNotTouch 0
  set pin_box [$iterm getBBox]
  set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
  while {$needed > 0} {
    set cell [lindex $eco_hold_cells end]
    foreach {candidate delay} $eco_hold_delays {
      if {$delay >= $needed} {
        set cell $candidate
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name eco_hold -net_name eco_hold
    set needed [expr {$needed - [dict get $eco_hold_delays $cell]}]
  }
  $load setDoNotTouch $held
}

# LEGALIZING
# New buffers and any cell that overlaps another move; every net on a moved cell is
# routed again. A buffer inserted inside a region joins its group first: left out,
# the legalizer pushed it to the region's ends, and the shift session's chain on a
# rank 3 output ran from x 26 to x 70 um and up to y 250 um, 120 um from its pin,
# which cost that output 171 ps of setup in high.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
join_fences
detailed_placement
set nets {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]
      && [lsearch -exact $resized $inst] < 0} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "routed ECO $mode: $moved cells placed or moved, [llength $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/final_eco_${mode}_drc.rpt -verbose 1 {*}[hook_detailed_route_args]

# A net that the router leaves with a ring or an open, which it does not count as a
# violation, is routed again: in one layout the shift session's reroute left a ring
# on a scan enable net in the crowded spot at the east end of the channel between
# quads 1 and 2.
for {set round 1} {$round <= 2} {incr round} {
  set faulty [hook_wiring_fault_nets]
  if {[llength $faulty] == 0} {
    break
  }
  puts "routed ECO $mode: [llength $faulty] nets with wiring faults routed again ([join $faulty {, }])"
  global_route -start_incremental
  foreach name $faulty {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed ECO: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/final_eco_${mode}_drc.rpt -verbose 1 {*}[hook_detailed_route_args]
}

# FILL
# Rows carry the implant of their cells' Vt, so each filler is taken in every Vt.
if {$mode eq "shift"} {
  set fillers {}
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell {_*}]
  }
  filler_placement $fillers
  global_connect
}
check_placement -verbose

# Repair can leave a routed net with no pin on it, which a SPEF reader rejects.
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set violations [hook_check_route $reports/final_eco_${mode}_drc.rpt]
set wiring_faults [hook_check_wiring]
save_stage final
if {$mode eq "shift"} {
  write_verilog $results/final.v
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
report_hold_summary final_FF $mode
if {$mode eq "shift"} {
  report_cells final
  report_figures final
  record_figure final "router violations" $violations
  record_figure final "wiring faults" $wiring_faults
}
record_figure final "ECO delay buffers $mode" [llength $failing]
