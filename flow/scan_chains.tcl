# The net at the root of a clock pin's tree: back through buffers, inverters and the
# clock input of clock gates, up to a port, a mux or another gate.
proc clock_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      break
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set next [[$inst findITerm $input] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [$net getName]
}

# Moves a pin to another net; nets held from repair are freed for the move alone.
proc move_pin {iterm net} {
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held {}
  foreach each $nets {
    if {[$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend held $each
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach each $held {
    $each setDoNotTouch 1
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chain ports are the scan_in bits that nothing reads yet and the scan_out bits that
# a tie cell drives through buffers; bits of the same index make a chain.
proc free_chain_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      continue
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    # Walk back from the output port to the buffer whose input a tie cell drives.
    set net [$out getNet]
    set tied ""
    for {set step 0} {$step < 8} {incr step} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} {
        break
      }
      set input [$inst findITerm A]
      set before [$input getNet]
      set source [driver_of $before]
      if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        set tied $input
        break
      }
      set net $before
    }
    if {$tied ne ""} {
      dict set ports $index [list $bterm $tied]
    }
  }
  return $ports
}

# Flops in order along serpentine bands of the given height.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set latch_master [$db findMaster $::scan_lockup_cell]

  # Scan flops by clock tree and edge.
  set domains {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    dict lappend domains "[clock_root $clock] $edge" $inst
  }
  set ports [free_chain_ports $block]
  set chains [dict size $ports]
  if {$chains == 0} {
    error "scan chains: no free scan_in and scan_out pair"
  }

  # One list, domain after domain from the largest, each along its own bands;
  # chains take equal stretches of it.
  set sizes {}
  dict for {domain flops} $domains {
    lappend sizes [list $domain [llength $flops]]
  }
  set order {}
  set edge_of {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    set domain [lindex $item 0]
    set flops [serpentine [dict get $domains $domain] [expr {10 * $dbu}]]
    # A domain starts at the end nearer to where the one before stopped, to keep
    # the lockup hop short.
    if {[llength $order]} {
      lassign [[lindex $order end] getLocation] x y
      lassign [[lindex $flops 0] getLocation] x0 y0
      lassign [[lindex $flops end] getLocation] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
        set flops [lreverse $flops]
      }
    }
    foreach flop $flops {
      lappend order $flop
      dict set edge_of $flop $domain
    }
  }
  set total [llength $order]
  set lockups 0
  set start 0
  set chain 0
  set lines {}
  foreach index [lsort -integer [dict keys $ports]] {
    lassign [dict get $ports $index] scan_in tied_input
    set length [expr {($total - $start) / ($chains - $chain)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    incr chain

    # No chain ends on a synchronizer's first stage.
    set last [lindex $members end]
    if {[string match *stage1* [string map {\\ ""} [$last getName]]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $net
    }
    set previous ""
    foreach flop $members {
      set domain [dict get $edge_of $flop]
      if {$previous ne "" && [dict get $edge_of $previous] ne $domain} {
        # A lockup latch on the launching tree, open while its clock is low, holds
        # the bit for the other tree's edge.
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$lockups"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        move_pin [$latch findITerm D] $net
        move_pin [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        incr lockups
      }
      move_pin [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
      set previous $flop
    }
    move_pin $tied_input $net
    lappend lines [format "chain %2d  scan_in\[%d\]  %5d flops" $index $index [llength $members]]
  }
  lappend lines "lockup latches $lockups"
  set file [open $::reports/scan_chains.txt w]
  puts $file [join $lines \n]
  close $file
  puts "scan chains: $chains chains, $total flops, $lockups lockup latches"
}

# The SI pin of a scan flop or the D pin of a lockup latch that a net reaches,
# through the buffers and inverters that repair may have put in.
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($name eq "SI" && [string match SDF* $master]) || ($name eq "D" && [string match DLL* $master])} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

# Follows every chain from its scan_in port through SI and QN, and lockup latches,
# to its scan_out port; a chain that ends anywhere else, or a scan flop on no chain,
# is an error.
proc trace_scan_chains {report} {
  set block [ord::get_db_block]
  set on_chain 0
  set lines {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops 0
    set latches 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set load [scan_load $net]
      if {$load eq ""} {
        break
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} {
        set net [[$inst findITerm QN] getNet]
        incr flops
      } else {
        set net [[$inst findITerm Q] getNet]
        incr latches
      }
    }
    # The chain's last net reaches scan_out through buffers and inverters only.
    set nets [list $net]
    for {set depth 0} {$depth < 64 && $end eq "" && [llength $nets]} {incr depth} {
      set further {}
      foreach net $nets {
        foreach out [$net getBTerms] {
          if {[string match scan_out* [$out getName]]} {
            set end [$out getName]
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend further [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $further
    }
    if {$flops == 0} {
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      error "scan chain from scan_in\[$index\] ends at '$end' after $flops flops"
    }
    incr on_chain $flops
    lappend lines [format "scan_in\[%d\] to %s  %5d flops  %d lockup latches" $index $end $flops $latches]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  lappend lines "$on_chain of $scan_flops scan flops on chains"
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  if {$on_chain != $scan_flops} {
    error "scan chains: [expr {$scan_flops - $on_chain}] scan flops are on no chain"
  }
}
