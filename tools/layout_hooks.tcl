# scan_en is held by case analysis in the functional modes, and its net is buffered
# only when repair is told to buffer such ports too.
proc hook_repair_design_args {} {
  return {-case_ports}
}

# Long nets that cross the partitions keep to the layers above them, in estimates,
# repairs and routes alike.
proc hook_route_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}

# Repair on extracted parasitics, routing the changed nets again. The slow-corner
# session repairs setup and the limits, the fast-corner session hold.
proc hook_repair_routed_timing {kind margin} {
  set extract [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults]
  if {$kind eq "setup"} {
    repair_routed_timing -skip_hold -setup_margin $margin -extract_args $extract -design_args [hook_repair_design_args] \
      -route_args [hook_detailed_route_args]
  } else {
    repair_routed_timing -skip_design -hold_margin $margin -extract_args $extract \
      -route_args [hook_detailed_route_args]
  }
}

# The router's own check of the finished wires, written in its report format.
proc hook_check_route {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc hook_check_wiring {} {
  return [check_wiring]
}

# The nets with a wiring fault, from the listing that check_wiring prints: one line
# a fault, its kind, the net, the layer and the place, then the tool's own count.
proc hook_wiring_fault_nets {} {
  with_output_to_variable listing {
    set count [check_wiring -verbose]
  }
  set nets {}
  foreach line [split $listing "\n"] {
    if {[regexp {^\s*(.*\S)\s+(\S+)\s+([MV][0-9]+)\s+\(} $line -> kind net layer]} {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    } elseif {[string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      error "wiring check: unread line: $line"
    }
  }
  if {$count > 0 && [llength $nets] == 0} {
    error "wiring check: $count faults, but no net in its listing"
  }
  return $nets
}

# Routing that does not converge is stopped, with its violations left for the report.
proc hook_detailed_route_args {} {
  return [list -droute_time_limit $::route_time_limit]
}

proc hook_finish_route {file} {
  finish_route
  return [hook_check_route $file]
}

# A short that the router left is read as a fault to report, not as a stop. The
# extraction goes to the timer at once (-for_timing): without it, timing after
# extract_parasitics sees no wires until a SPEF is written and read back (LPN-0014).
proc hook_extract_args {} {
  return {-allow_connection_faults -for_timing}
}

# The layout tool's repairs also buffer nets against crosstalk, which the sign-off
# timing does not count. Where a level turns that off, neither the estimates nor the
# repairs of later steps take it up again.
proc hook_crosstalk_repair {enabled} {
  if {!$enabled} {
    set_signoff_parts -noise_cures 0
  }
  if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
  }
}
