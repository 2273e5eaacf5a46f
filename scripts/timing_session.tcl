set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(TIMING_OUT)
set started [clock milliseconds]
file mkdir $out
foreach old [glob -nocomplain $out/*] {
  file delete -force $old
}

proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "timing session: missing input $file"
  }
}

# DESIGN
foreach lib $::env(TIMING_LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
if {[catch {link_design -hier $::env(TIMING_DESIGN)}]} {
  link_design $::env(TIMING_DESIGN)
}

# PARASITICS
# Pairs of instance and file; "." is the design itself.
foreach {instance spef} $::env(TIMING_SPEFS) {
  need_file $spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's own registers, as at
# the top's sign-off, where each quad is a view. The quads' registers are therefore
# hidden from the helper that finds the mean while the top's constraints are read.
set ::clock_tree_built 1
set quad_copies $::env(TIMING_QUADS)
need_file $::env(TIMING_SDC)
if {[llength $quad_copies]} {
  rename all_registers all_registers_flat
  proc all_registers {args} {
    set found [all_registers_flat {*}$args]
    if {"-clock_pins" ni $args} {
      return $found
    }
    set own {}
    foreach pin $found {
      if {![string match u_quad* [get_full_name $pin]]} {
        lappend own $pin
      }
    }
    return $own
  }
  read_sdc $::env(TIMING_SDC)
  rename all_registers {}
  rename all_registers_flat all_registers
} else {
  read_sdc $::env(TIMING_SDC)
}
foreach extra [list $::env(TIMING_OVERLAY) $::env(TIMING_EXTRA)] {
  if {$extra ne ""} {
    need_file $extra
    source $extra
  }
}
report_clock_properties > $out/clocks.rpt

# CASE ANALYSIS OF THE QUAD COPIES
# The value that case analysis leaves on every load of a copy's test pin, beside
# the value that the quad's own constraints give it.
if {[info exists ::quad_case_expected]} {
  set channel [open $out/quad_case.tsv w]
  puts $channel "quad\tpin\texpected\tfound"
  foreach {copy pin expected} $::quad_case_expected {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $copy/$pin] -filter {direction == input}] {
      lappend found [sta::pin_sim_logic_value $load]
    }
    set found [lsort -unique $found]
    puts $channel [join [list $copy $pin $expected [expr {[llength $found] ? [join $found ,] : "none"}]] \t]
  }
  close $channel
}

# SLACK BY PATH GROUP
# Setup at the slow corner, hold at the fast one; each clock's group holds the
# paths that it captures. Clock-gating checks are reported gate by gate below.
if {$corner eq "FF"} {
  set check hold
  set delay min
} else {
  set check setup
  set delay max
}
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay}

set channel [open $out/slack.tsv w]
puts $channel "check\tgroup\twns_ps\ttns_ps\tfailing"
foreach group $groups {
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel [join [list $check $group none none 0] \t]
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $channel [join [list $check $group [format %.1f $worst] [format %.1f $total] $failing] \t]
}
close $channel
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1 > $out/paths.rpt

# PATHS ACROSS THE QUAD BOUNDARIES
# Every path through a pin of a quad instance, worst first over all groups, less the
# clock-gating checks, which are reported gate by gate.
set gate_cells {}
foreach pattern $::env(TIMING_GATES) {
  foreach cell [get_cells -quiet $pattern/u_cell] {
    dict set gate_cells [get_full_name $cell] 1
  }
}
set channel [open $out/crossing.tsv w]
puts $channel "quad\tslack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
set crossing_report [open $out/crossing.rpt w]
close $crossing_report
foreach quad $quad_copies {
  set boundary [get_pins $quad/*]
  if {[llength $boundary] == 0} {
    error "timing session: $quad has no pins"
  }
  set paths [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack \
    -group_path_count 30 -endpoint_path_count 1]
  set rows {}
  foreach path $paths {
    if {[dict exists $gate_cells [file dirname [get_full_name [get_property $path endpoint]]]]} {
      continue
    }
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    lappend rows [list [get_property $path slack] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row slack start_clock end_clock startpoint endpoint
    puts $channel [join [list $quad [format %.1f $slack] $start_clock $end_clock $startpoint $endpoint] \t]
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 1 -digits 1 >> $out/crossing.rpt
}
close $channel

# FAILING ENDPOINTS
# Every failing endpoint, less the clock-gating checks, as above.
set channel [open $out/failing.tsv w]
puts $channel "slack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0] {
  if {[dict exists $gate_cells [file dirname [get_full_name [get_property $path endpoint]]]]} {
    continue
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $channel [join [list [format %.1f [get_property $path slack]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $channel

if {$mode ne "shift"} {
  # CLOCK ARRIVAL AT EVERY REGISTER AND MACRO
  set channel [open $out/sinks.tsv w]
  puts $channel "clock\tpin\tarrival_ps"
  set listed {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        set arrival -
      }
      puts $channel [join [list [get_name $clock] [get_full_name $pin] $arrival] \t]
      dict set listed [get_name $clock],[get_full_name $pin] 1
    }
  }
  # A macro's clock pin that launches nothing (a RAM's write clock) is no register
  # clock to the timer, but it is a sink of the tree.
  set macros {}
  if {$::env(TIMING_MACROS) ne ""} {
    set macros [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(TIMING_MACROS)" *]
  }
  foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
      foreach clock [get_property $pin clocks] {
        if {[dict exists $listed [get_name $clock],[get_full_name $pin]]} {
          continue
        }
        puts $channel [join [list [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]] \t]
      }
    }
  }
  foreach port [all_outputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      puts $channel [join [list port [get_full_name $port] [get_property [sta::get_port_pin $port] arrival_max_rise]] \t]
    }
  }
  close $channel

  # CELLS ON THE CLOCK NETWORK
  # Every cell that passes a clock and is neither a buffer nor an inverter, so that
  # a gate missing from the gate list shows.
  set channel [open $out/clock_cells.tsv w]
  puts $channel "cell\tref"
  foreach instance [sta::network_leaf_instances] {
    set ref [get_property $instance ref_name]
    if {[regexp {^(BUF|INV|HB)} $ref]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $instance -filter {direction == output}] {
      if {[sta::is_clock $pin]} {
        puts $channel "[get_full_name $instance]\t$ref"
        break
      }
    }
  }
  close $channel

  # CLOCK-GATING CHECKS
  # The worst setup and hold check that ends at each input of each gate cell.
  set channel [open $out/gating.tsv w]
  puts $channel "gate\tpin\tclock\tsetup_ps\thold_ps\tdriver"
  set gating_report [open $out/gating.rpt w]
  close $gating_report
  foreach pattern $::env(TIMING_GATES) {
    set cells [get_cells -quiet $pattern/u_cell]
    if {[llength $cells] == 0} {
      puts $channel [join [list $pattern - missing - - -] \t]
      continue
    }
    foreach cell $cells {
      set gate [file dirname [get_full_name $cell]]
      set checked 0
      foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
        set slacks {}
        set clock -
        foreach kind {max min} {
          set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1]
          if {[llength $paths] == 0} {
            lappend slacks -
            continue
          }
          set path [lindex $paths 0]
          lappend slacks [format %.1f [get_property $path slack]]
          set end_clock [get_property $path endpoint_clock]
          if {$end_clock ne ""} {
            set clock [get_name $end_clock]
          }
          report_checks -path_delay $kind -to $pin -digits 1 >> $out/gating.rpt
        }
        if {[lindex $slacks 0] ne "-" || [lindex $slacks 1] ne "-"} {
          incr checked
          set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter {direction == output}]
          set driver [expr {[llength $driver] ? [get_full_name [lindex $driver 0]] : "-"}]
          puts $channel [join [list $gate [lindex [split [get_full_name $pin] /] end] $clock {*}$slacks $driver] \t]
        }
      }
      # A gate without a check names the inputs that case analysis holds.
      if {$checked == 0} {
        set held {}
        foreach pin [get_pins -of_objects $cell -filter {direction == input}] {
          set value [sta::pin_sim_logic_value $pin]
          if {$value in {0 1}} {
            lappend held [lindex [split [get_full_name $pin] /] end]=$value
          }
        }
        puts $channel [join [list $gate [expr {[llength $held] ? [join $held ,] : "-"}] none - - -] \t]
      }
    }
  }
  close $channel
}

set channel [open $out/end.txt w]
puts $channel [format "%s %s %s complete in %.1f s" $::env(TIMING_DESIGN) $mode $corner \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
close $channel
