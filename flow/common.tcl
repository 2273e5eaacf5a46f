set results $::env(RESULTS)

# HOOKS
# Defaults for what the layout tool may do beyond OpenROAD's commands; the make
# include names the file that replaces them.
proc hook_repair_design_args {} {
  return {}
}
proc hook_route_layers {nets layers} {
}
proc hook_global_route_args {} {
  return {}
}
proc hook_detailed_route_args {} {
  return {}
}
# Timing repair on the routed design (setup or hold) to a margin: without the layout tool's own
# command the routed stage is only timed.
proc hook_repair_routed_timing {kind margin} {
}
# Router violations left on the design, by the last report of the detailed route.
proc hook_check_route {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
proc hook_check_wiring {} {
  return 0
}
proc hook_extract_args {} {
  return {}
}
proc hook_crosstalk_repair {enabled} {
}
# Mends the markers that the detailed route leaves; returns the count left.
proc hook_finish_route {file} {
  return [hook_check_route $file]
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set reports $::env(RESULTS)/reports
file mkdir $reports

proc load_libraries {{corner SS}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty $lib
  }
}

proc load_stage {name {corner SS}} {
  load_libraries $corner
  read_db $::results/$name.odb
}

proc load_constraints {mode} {
  read_sdc $::env(SDC_[string toupper $mode])
  hook_crosstalk_repair [expr {[info exists ::crosstalk_repair] ? $::crosstalk_repair : 1}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock nets are estimated on M5, where the trees will run.
  set_wire_rc -clock -layer M5
}

# Cells that layout steps may not add: flops without a scan twin, clock gates and
# latches, and the platform's weak or crowded cells.
proc set_layout_dont_use {} {
  set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_*
  }
}

# Pin-dense cells keep a free site on each side, in every placement step, so that
# the router can reach their pins.
proc set_layout_padding {} {
  set masters {}
  foreach cell [get_lib_cells -quiet $::place_padding_masters] {
    lappend masters [get_name $cell]
  }
  if {[llength $masters]} {
    set_placement_padding -masters $masters -left 1 -right 1
  }
}

# Nets of the buffer tree behind a port, through buffers and inverters.
proc buffer_tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  set found {}
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      lappend found [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# WNS and TNS of each clock, worst setup path of each group, a line per clock in the summary.
proc report_timing_summary {name mode} {
  set file $::reports/${name}_${mode}.rpt
  set summary {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set ends [all_registers -clock $clock -data_pins]
    set ends [concat $ends [get_ports -quiet [all_outputs]]]
    set paths [find_timing_paths -path_group $clock_name -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend summary [format "%-12s %-10s %10s %12s" $mode $clock_name none none]
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set negative 0.0
    foreach path [find_timing_paths -path_group $clock_name -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set negative [expr {$negative + [get_property $path slack]}]
    }
    lappend summary [format "%-12s %-10s %10.1f %12.1f" $mode $clock_name $worst $negative]
  }
  set channel [open $file w]
  puts $channel [format "%-12s %-10s %10s %12s" mode clock "wns (ps)" "tns (ps)"]
  puts $channel [join $summary \n]
  close $channel
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay max -unconstrained -group_path_count 1 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [join $summary \n]
}

# Worst hold slack and its total of each clock, for the fast corner.
proc report_hold_summary {name mode} {
  set file $::reports/${name}_${mode}_hold.rpt
  set summary {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_delay min -path_group $clock_name -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend summary [format "%-12s %-10s %10s %12s" $mode $clock_name none none]
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set negative 0.0
    foreach path [find_timing_paths -path_delay min -path_group $clock_name -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set negative [expr {$negative + [get_property $path slack]}]
    }
    lappend summary [format "%-12s %-10s %10.1f %12.1f" $mode $clock_name $worst $negative]
  }
  set channel [open $file w]
  puts $channel [format "%-12s %-10s %10s %12s" mode clock "hold wns" "hold tns"]
  puts $channel [join $summary \n]
  close $channel
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
  puts [join $summary \n]
}

# Earliest and latest clock arrival at the registers and macros of each clock.
# Cells whose output is itself a clock (the divider) are left out.
proc report_insertion {name mode} {
  # A register reached by a clock and by one generated from it counts with the
  # generated clock, the one that reaches fewer registers.
  set sizes {}
  foreach clock [all_clocks] {
    set pins($clock) [all_registers -clock $clock -clock_pins]
    lappend sizes [list $clock [llength $pins($clock)]]
  }
  set taken [dict create]
  foreach entry [lsort -integer -index 1 $sizes] {
    set clock [lindex $entry 0]
    set own($clock) {}
    foreach pin $pins($clock) {
      set pin_name [get_full_name $pin]
      if {![dict exists $taken $pin_name]} {
        dict set taken $pin_name 1
        lappend own($clock) $pin
      }
    }
  }
  set file [open $::reports/${name}_${mode}_insertion.txt w]
  puts $file [format "%-10s %6s %10s %10s %10s" clock sinks "first ps" "last ps" "skew ps"]
  foreach clock [all_clocks] {
    set first 1e9
    set last -1e9
    set count 0
    foreach pin $own($clock) {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set skip 0
      foreach pattern $::insertion_exclude {
        if {[string match $pattern $cell]} {
          set skip 1
        }
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$skip || ![string is double -strict $arrival] || $arrival > 1e6} {
        continue
      }
      incr count
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
    if {$count} {
      set line [format "%-10s %6d %10.1f %10.1f %10.1f" [get_name $clock] $count $first $last [expr {$last - $first}]]
      puts $file $line
      puts "$mode $line"
    }
  }
  foreach port [all_outputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set line [format "%-10s %6s %10.1f %10.1f" [get_full_name $port] port \
      [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]]
    puts $file $line
    puts "$mode $line"
  }
  close $file
}

# Tracks over the adjusted capacity, summed over the edges of a congestion report.
proc congestion_tracks {file} {
  # The router writes the report only when some edge is over its capacity, and the
  # stage deletes any older one first.
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set tracks 0
  foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
    incr tracks $count
  }
  close $channel
  return $tracks
}

# One line per figure in the stage's figures file.
proc record_figure {name label value} {
  set file [open $::reports/${name}_figures.txt a]
  puts $file [format "%-19s %s" $label $value]
  close $file
  puts [format "%-19s %s" $label $value]
}

proc report_cells {name} {
  set file $::reports/${name}_area.rpt
  report_design_area > $file
  report_cell_usage -verbose >> $file
}

# PINS
# Bus bits and names sort alike in every run, so the pin order is repeatable.
proc snap_to_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Spread the named ports evenly from low to high along one die edge, each on its own track.
proc place_edge_pins {edge layer names low high} {
  if {[llength $names] == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_low [expr {[$die xMin] / double($dbu)}]
  set x_high [expr {[$die xMax] / double($dbu)}]
  set y_low [expr {[$die yMin] / double($dbu)}]
  set y_high [expr {[$die yMax] / double($dbu)}]
  lassign $::track_grid($layer) offset pitch
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  if {$step < $pitch} {
    error "place_edge_pins: $count pins do not fit $low to $high on $layer"
  }
  set taken {}
  set position [expr {$low + $step / 2.0}]
  foreach name [lsort -dictionary $names] {
    set along [snap_to_track $position $offset $pitch]
    while {[dict exists $taken $along]} {
      set along [expr {$along + $pitch}]
    }
    dict set taken $along 1
    switch $edge {
      west  { set location [list $x_low $along] }
      east  { set location [list $x_high $along] }
      south { set location [list $along $y_low] }
      north { set location [list $along $y_high] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port name without its bit, and the bit (-1 for a scalar).
proc port_bit {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

array set track_grid {
  M2 {0.009 0.036}
  M3 {0.009 0.036}
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

# DESIGN SIZE
# Area of the standard cells, with every flop counted at its scan twin's size.
proc standard_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
      set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Cell count, utilization and Vt shares of the standard cells (taps and fill aside).
proc report_figures {name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set used 0.0
  set cells 0
  array set vt {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    set used [expr {$used + $area}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      incr vt($flavour)
    }
  }
  set file [open $::reports/${name}_figures.txt w]
  foreach line [list \
    [format "standard cells      %d" $cells] \
    [format "utilization         %.1f %%" [expr {100.0 * $used / $core_area}]] \
    [format "core                %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    [format "LVT share           %.1f %%" [expr {100.0 * $vt(L) / $cells}]] \
    [format "RVT share           %.1f %%" [expr {100.0 * $vt(R) / $cells}]] \
    [format "SLVT share          %.1f %%" [expr {100.0 * $vt(SL) / $cells}]]] {
    puts $file $line
    puts $line
  }
  close $file
}

# Places a cell on the legal site nearest to (x, y) in microns, in the orientation
# of that site's row, and fixes it there for the placers.
proc place_on_site {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set row_x [expr {[$box xMin] + (($row_x - [$box xMin]) / $site_width) * $site_width}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best distance row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus FIRM
}

# FENCES
# The detailed placer keeps every cell of no group out of a region, and pushes it to
# the region's ends. Cells that placement, the tree builder or repair have put inside
# a region, such as the clock and hold buffers beside the registers held there, join
# its group instead.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boundaries [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach boundary $boundaries {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "fences: $joined cells joined the group of the region they stand in"
}
