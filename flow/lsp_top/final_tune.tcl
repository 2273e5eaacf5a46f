source flow/common.tcl
source flow/lsp_top/setup.tcl

# AHB-LITE INPUT WINDOW AT SS
# The AHB-Lite inputs leave their registers a window at SS of about 8 ps between
# setup and hold, once the derates on both clock paths are taken: each picosecond
# of delay that the routed hold repair put on a path is a picosecond of setup, and
# its buffers come in steps of 8 to 17 ps. Here each hold buffer on the paths into
# an AHB-Lite input register takes the threshold voltage (SLVT, LVT or RVT, on the
# same footprint, so nothing moves and no wire changes) that sets the register
# best in its window: hold at SS at least ahb_tune_hold_floor, and within that the
# setup slack and the hold slack over that floor as equal as the steps allow.
# Hold at FF, where the window is some 50 ps wide, follows hold at SS and is
# reported after.
#
# Sign-off's slack is taken as the flow's plus an offset: on the first layout with
# the registers' leaf above the tree's last wires, sign-off read their setup at SS
# 2.5 to 2.9 ps better and their hold at SS 5.6 to 5.7 ps worse than the flow's own
# extraction (runs/23).
set ahb_tune_hold_floor 1.5
set ahb_tune_setup_offset 2.5
set ahb_tune_hold_offset -5.7

load_stage final SS
set ::clock_tree_built 1
load_constraints high
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
set block [ord::get_db_block]

proc ahb_window {pin} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
  list $setup $hold
}

# Scored as sign-off reads them.
proc ahb_score {setup hold} {
  set over [expr {$hold + $::ahb_tune_hold_offset - $::ahb_tune_hold_floor}]
  if {$over < 0} {
    return [expr {$over - 1000.0}]
  }
  expr {min($setup + $::ahb_tune_setup_offset, $over)}
}

# The hold buffers on a register's worst setup and hold paths. One that also drives
# another register's path is tuned for each in turn, the last one deciding.
proc ahb_hold_buffers {pin} {
  set found {}
  foreach kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -to $pin] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set name [get_full_name $point_pin]
      if {![regexp {^(.*)/Y$} $name -> inst_name]} {
        continue
      }
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL" || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]} {
        continue
      }
      if {![regexp {^(eco_)?hold[0-9]+$} $inst_name]} {
        continue
      }
      if {[lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

set flavors {SL L R}
set tuned 0
set swapped 0
set rows {}
foreach cell [ahb_input_registers] {
  set pin [get_pins -of_objects $cell -filter "name == D"]
  set pin_name [get_full_name $pin]
  lassign [ahb_window $pin] setup_before hold_before
  set buffers [ahb_hold_buffers $pin]
  set bases {}
  set original {}
  foreach inst $buffers {
    regexp {^(.*)_(SL|L|R)$} [[$inst getMaster] getName] -> base flavor
    lappend bases $base
    lappend original $flavor
    $inst setDoNotTouch 0
  }
  # Every combination of flavors, at most 3 to the power of 4.
  set choices [list {}]
  foreach inst $buffers {
    set longer {}
    foreach choice $choices {
      foreach flavor $flavors {
        lappend longer [concat $choice [list $flavor]]
      }
    }
    set choices $longer
  }
  if {[llength $buffers] > 4} {
    set choices [list $original]
  }
  set best_score [ahb_score $setup_before $hold_before]
  set best $original
  foreach choice $choices {
    foreach inst $buffers base $bases flavor $choice {
      $inst swapMaster [[ord::get_db] findMaster ${base}_$flavor]
    }
    lassign [ahb_window $pin] setup hold
    set score [ahb_score $setup $hold]
    if {$score > $best_score + 0.1} {
      set best_score $score
      set best $choice
    }
  }
  foreach inst $buffers base $bases flavor $best old $original {
    $inst swapMaster [[ord::get_db] findMaster ${base}_$flavor]
    if {$flavor ne $old} {
      incr swapped
    }
  }
  lassign [ahb_window $pin] setup hold
  if {$best ne $original} {
    incr tuned
  }
  lappend rows [format "%-40s %d buffers %-12s setup %6.1f -> %6.1f  hold %6.1f -> %6.1f" $pin_name \
    [llength $buffers] [join $best ,] $setup_before $setup $hold_before $hold]
}
foreach row $rows {
  puts "AHB-Lite window: $row"
}
puts "AHB-Lite window: $tuned registers tuned, $swapped buffers took another threshold voltage"

save_stage final
write_verilog $results/final.v
record_figure final "AHB-Lite hold buffers retuned" $swapped
