source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# A report is written only once the session has finished, and each of its sections
# gives its own line count, so that a report cut short is never read as clean.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set part $::env(CHECK_PART)
set mode $::env(MODE)
set corner $::env(CORNER)
set check_folder $::env(CHECK_REPORTS)
file mkdir $check_folder

set lines {}
proc add_line {args} {
  lappend ::lines [join $args \t]
}

# Lines of one section, with their count in its heading.
proc add_section {name items} {
  add_line section $name [llength $items]
  foreach item $items {
    lappend ::lines [join $item \t]
  }
}

proc write_check_report {name} {
  set file $::check_folder/layout_check_$name.txt
  set channel [open $file.new w]
  puts $channel [join [list layout_check $::env(LEVEL) $::part $::mode $::corner $::results/$::stage.odb] \t]
  puts $channel [join $::lines \n]
  puts $channel end
  close $channel
  file rename -force $file.new $file
  puts "layout check report $file"
}

# Warnings and errors that a command printed, from its captured output.
proc run_captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    return -options $options $message
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\[?(WARNING|ERROR|Warning:|Error:)} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# A message as one field of a report line.
proc one_line {text} {
  string trim [regsub -all {[\t\n]+} $text " "]
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

load_stage $stage $corner
set block [ord::get_db_block]

if {$part eq "physical"} {
  # PLACEMENT
  set placement_file $check_folder/layout_check_placement.rpt
  file delete $placement_file
  set items {}
  if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
    lappend items [list check_placement [one_line $message]]
  }

  # Regions must not overlap, since a placement check gives a site in two regions
  # to neither, and every member of a group stands inside its own region alone.
  set regions {}
  foreach region [$block getRegions] {
    lappend regions [list [$region getName] $region [$region getBoundaries]]
  }
  foreach entry $regions {
    lassign $entry name region boxes
    foreach other $regions {
      lassign $other other_name other_region other_boxes
      if {$other_name eq $name} {
        continue
      }
      foreach box $boxes {
        foreach other_box $other_boxes {
          if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
              [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend items [list region $name "overlaps $other_name at ([microns [$box xMin]], [microns [$box yMin]]) um"]
          }
        }
      }
    }
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set outside 0
    foreach inst [$group getInsts] {
      set cell_box [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax] &&
            [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    if {$outside} {
      lappend items [list region [$region getName] "$outside members outside it"]
    }
  }
  add_section placement $items

  # MACROS
  # A macro is held to the rows' site grid, the core, the placed or fixed states and
  # the orientations that keep its layers upright.
  set rows [$block getRows]
  set first_row [lindex $rows 0]
  lassign [$first_row getOrigin] row_x row_y
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set items {}
  foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      lappend problems status_[$inst getPlacementStatus]
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems orient_[$inst getOrient]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems outside_core
    }
    # A block's grid is the routing tracks, where place_macro puts it: its origin
    # on the track pitch of its pins' layers in both directions, so that the grids
    # laid from the origin over it meet its supply pins, and every signal pin's
    # middle on a track of its layer, across the layer's direction. A standard
    # cell is held to the rows and sites.
    if {[[$inst getMaster] isBlock]} {
      set off_track 0
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set pitch_grid 0
      foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [info exists ::track_grid([$layer getName])]} {
              set pitch_grid [expr {max($pitch_grid, round([lindex $::track_grid([$layer getName]) 1] * $dbu))}]
            }
          }
        }
      }
      lassign [$inst getLocation] origin_x origin_y
      if {$pitch_grid > 0 && ($origin_x % $pitch_grid != 0 || $origin_y % $pitch_grid != 0)} {
        lappend problems "off_site:origin off the $pitch_grid nm grid of its pins' tracks"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set mpins [$mterm getMPins]
        if {[$mterm getSigType] in {POWER GROUND} || [llength $mpins] == 0} {
          continue
        }
        set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
        if {![info exists ::track_grid([$layer getName])]} {
          continue
        }
        lassign $::track_grid([$layer getName]) offset pitch
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
          set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {($middle - round($offset * $dbu)) % round($pitch * $dbu) != 0} {
          incr off_track
        }
      }
      if {$off_track} {
        lappend problems "off_site:$off_track signal pins off their layer's tracks"
      }
    } else {
      if {([$box xMin] - $row_x) % $site_width != 0} {
        lappend problems off_site
      }
      if {([$box yMin] - $row_y) % $row_height != 0} {
        lappend problems off_row
      }
    }
    foreach other $macros {
      if {$other ne $inst} {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          lappend problems overlap:[$other getName]
        }
      }
    }
    set cells 0
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$box xMin] < [$cell_box xMax] && [$cell_box xMin] < [$box xMax] &&
          [$box yMin] < [$cell_box yMax] && [$cell_box yMin] < [$box yMax]} {
        incr cells
      }
    }
    if {$cells} {
      lappend problems overlap_cells:$cells
    }
    lappend items [list macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
      [expr {[llength $problems] ? [join $problems ,] : "ok"}]]
  }
  add_section macros $items

  # SUPPLIES
  # Every supply pin of a cell or macro must sit on a supply net of its own kind.
  set supply_nets {}
  set supply_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      dict set supply_nets [$net getName] [$net getSigType]
      dict set supply_pins [$net getName] 0
    }
  }
  set items {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL"} {
        lappend items [list unconnected [$inst getName] $pin $kind]
      } elseif {[$net getSigType] ne $kind} {
        lappend items [list wrong_net [$inst getName] $pin $kind [$net getName]]
      } else {
        dict incr supply_pins [$net getName]
      }
    }
  }
  dict for {name kind} $supply_nets {
    lappend items [list pins $name $kind [dict get $supply_pins $name]]
  }
  add_section supply $items

  # GRID
  # The grid check fails where a shape of the net is cut off from the rest, and a
  # supply pin is reached where one of its shapes touches a shape of its net's grid
  # on the same layer. Grid shapes are binned on a 2 um raster to keep this quick.
  set bin 2000
  proc grid_bins {box} {
    set bin $::bin
    set keys {}
    for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        lappend keys $x,$y
      }
    }
    return $keys
  }
  proc touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
          [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
  }

  # Pin shapes of a master in one orientation, from the placed corner: pin layer box.
  proc pin_shapes {master orient} {
    set key [$master getName],$orient
    if {[info exists ::pin_shape_cache($key)]} {
      return $::pin_shape_cache($key)
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} {
            continue
          }
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
          switch $orient {
            R0 { set placed [list $x1 $y1 $x2 $y2] }
            MX { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
            MY { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
            R180 { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
            R90 { set placed [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2] }
            R270 { set placed [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]] }
            default { error "layout_checks: no pin transform for orientation $orient" }
          }
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] $placed]
        }
      }
    }
    set ::pin_shape_cache($key) $shapes
    return $shapes
  }

  proc unreached_supply_pins {net} {
    array unset ::grid_shapes
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $parts {
          set layer [[$part getTechLayer] getName]
          set rect [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          foreach key [grid_bins $rect] {
            lappend ::grid_shapes($layer,$key) $rect
          }
        }
      }
    }
    set unreached {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      lassign [$inst getLocation] origin_x origin_y
      set reached 0
      foreach shape [pin_shapes [$inst getMaster] [$inst getOrient]] {
        lassign $shape name layer rect
        if {$name ne $pin} {
          continue
        }
        lassign $rect x1 y1 x2 y2
        set rect [list [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}] [expr {$x2 + $origin_x}] [expr {$y2 + $origin_y}]]
        foreach key [grid_bins $rect] {
          if {[info exists ::grid_shapes($layer,$key)]} {
            foreach grid_rect $::grid_shapes($layer,$key) {
              if {[touches $rect $grid_rect]} {
                set reached 1
                break
              }
            }
          }
          if {$reached} {
            break
          }
        }
        if {$reached} {
          break
        }
      }
      if {!$reached} {
        lappend unreached [list unreached [$inst getName] $pin [$net getName]]
      }
    }
    return $unreached
  }

  set items {}
  dict for {name kind} $supply_nets {
    set error_file $check_folder/layout_check_grid_$name.rpt
    file delete $error_file
    set failed [catch {run_captured {check_power_grid -net $name -error_file $error_file}} messages]
    set faults [expr {[file exists $error_file] ? [file size $error_file] : 0}]
    if {$failed} {
      set messages [list $messages]
    }
    set state [expr {$failed || $faults || [llength $messages] ? "fault" : "ok"}]
    lappend items [list grid $name $state [one_line [join $messages " | "]]]
    lappend items {*}[unreached_supply_pins [$block findNet $name]]
  }
  if {![dict size $supply_nets]} {
    lappend items [list grid none fault "no supply net"]
  }
  add_section grid $items

  # ROUTES
  # A net with a driver and a load but no wire is unrouted; opens within wires are
  # counted by the wiring check. The warnings of extraction are kept as notes, because
  # some of them (a layer without resistance in the LEF) are always there.
  set items {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend items [list unrouted [$net getName]]
    } else {
      incr routed
    }
  }
  lappend items [list routed $routed]
  if {[catch {hook_check_wiring} count]} {
    lappend items [list error "wiring check: [one_line $count]"]
  } else {
    lappend items [list wiring $count]
  }
  define_process_corner -ext_model_index 0 X
  if {[catch {run_captured {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]}} messages]} {
    lappend items [list error "extraction: [one_line $messages]"]
  } else {
    foreach message $messages {
      lappend items [list note [one_line $message]]
    }
  }
  add_section routes $items

  # ROUTER VIOLATIONS
  set drc_file $check_folder/layout_check_drc.rpt
  file delete $drc_file
  if {[catch {hook_check_route $drc_file} count]} {
    add_section drc [list [list error "router check: [one_line $count]"]]
  } else {
    add_section drc [list [list drc $count $drc_file]]
  }

  write_check_report physical
  exit 0
}

# CONSTRAINTS
# Each get_* of the constraints also asks for every pattern alone, quietly, so that a
# pattern that finds nothing is listed even where the rest of its call matched. The
# call itself is made quiet so that the log does not hold each miss twice.
set ::query_keys {-filter -of_objects -hsc}
set ::query_flags {-quiet -regexp -nocase -hierarchical}
set ::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
set ::sdc_misses {}

proc checked_query {command args} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $::query_keys} {
      lappend options $word [lindex $args [incr index]]
    } elseif {$word in $::query_flags} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options || "-of_objects" in $options} {
    return [::layout_check_$command {*}$args]
  }
  foreach pattern $patterns {
    if {![catch {::layout_check_$command {*}$options -quiet $pattern} found] && [llength $found] == 0} {
      set filter [expr {[dict exists $options -filter] ? [dict get $options -filter] : ""}]
      lappend ::sdc_misses [list miss $command $pattern $filter]
    }
  }
  return [::layout_check_$command {*}$args -quiet]
}

set ::clock_tree_built 1
foreach command $::queries {
  rename ::$command ::layout_check_$command
  proc ::$command {args} "checked_query $command {*}\$args"
}
set sdc_file $::env(SDC_[string toupper $mode])
set failed [catch {run_captured {read_sdc $sdc_file}} messages options]
foreach command $::queries {
  rename ::$command {}
  rename ::layout_check_$command ::$command
}
if {$failed} {
  return -options $options $messages
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set items $::sdc_misses
foreach message $messages {
  # A case held on a block's input only warns that the view cannot follow it
  # inside the block; the block's own sign-off times that mode.
  if {[string match {*STA-3793*} $message]} {
    continue
  }
  lappend items [list message [one_line $message]]
}
add_section sdc $items

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]

# UNCONSTRAINED ENDPOINTS
# Ports that carry a clock out of the block are listed apart: they are no data endpoint.
set unconstrained_file $check_folder/layout_check_${mode}_${corner}_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file]
set text [string trim [read $channel]]
close $channel
set items {}
set expected 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> expected]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    error "layout_checks: unread line in $unconstrained_file: $line"
  }
  # An input port listed here has no timed load: a bit the design does not read,
  # which the structure check of sign-off holds to its list. A synchronizer's first
  # stage is untimed from an asynchronous input, which the crossing check judges.
  set port [get_ports -quiet $name]
  if {[llength $port] && [sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend items [list clock_output $name]
  } elseif {[llength $port] && [get_property $port direction] eq "input"} {
    lappend items [list unread_input $name]
  } elseif {[string match {*_sync/stage1*} $name]} {
    lappend items [list synchronizer $name]
  } elseif {[string match {u_quad*/pipe_rst_n} $name]} {
    # The quad's view has no check on its PIPE reset, which the quad's own
    # constraints bound to its reset synchronizers.
    lappend items [list block_reset $name]
  } else {
    lappend items [list endpoint $name]
  }
}
if {[llength $items] != $expected} {
  error "layout_checks: $unconstrained_file lists [llength $items] endpoints of $expected"
}
add_section unconstrained $items

# SLACK
# Setup at the slow corner, hold at the fast one, for every path group: the clocks,
# path delays, asynchronous and gating checks. Every failing endpoint is listed, so
# that a pending row's bound can be held against all of them.
set kind [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$kind eq "hold" ? "min" : "max"}]
set items {}
set overall ""
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  # A group name may hold a space (path delay), so it is passed as a list.
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend items [list group $group none 0.0 0]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  # -slack_max 0 also returns endpoints at exactly zero, which meet the check.
  set failing {}
  foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} {
      lappend failing $path
    }
  }
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  lappend items [list group $group [format %.2f $worst] [format %.2f $total] [llength $failing]]
  foreach path $failing {
    lappend items [list failing $group [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]]
  }
  if {$overall eq "" || $worst < $overall} {
    set overall $worst
  }
}
set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
if {[llength $paths]} {
  lappend items [list worst [format %.2f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]]
}
add_section "slack\t$kind" $items

write_check_report ${mode}_$corner
