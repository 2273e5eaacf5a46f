source flow/common.tcl
source flow/lsp_top/setup.tcl

# The hold misses that routed repair leaves, on held nets or beside full regions,
# are mended here on the routed database at the fast corner: a delay buffer at each
# failing pin, placed beside it, and only the nets that changed routed again. One
# session for each functional mode, high first and low on its result.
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

# FAILING PINS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failing {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  set pin_name [get_full_name [get_property $path endpoint]]
  if {[string first / $pin_name] < 0} {
    continue
  }
  lappend failing [list $pin_name [get_property $path slack]]
}
puts "routed ECO $mode: [llength $failing] hold endpoints under $eco_hold_margin ps"

# DELAY BUFFERS
# Each takes the smallest cell whose delay at FF covers the miss and the margin; a
# miss beyond the largest gets a chain of them.
if {[llength $failing]} {
  remove_fillers
  global_route -start_incremental
  foreach entry $failing {
    lassign $entry pin_name slack
    set needed [expr {$eco_hold_margin - $slack}]
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    set iterm [$block findITerm $pin_name]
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
  }

  # Only the new buffers move; everything else stays where routing left it.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [string first eco_hold [$inst getName]] != 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every net on a new buffer is routed again.
  set nets {}
  foreach inst [$block getInsts] {
    if {[string first eco_hold [$inst getName]] == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/final_eco_${mode}_drc.rpt -verbose 1 {*}[hook_detailed_route_args]

  # FILL
  set fillers {}
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell {_*}]
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

set violations [hook_check_route $reports/final_eco_${mode}_drc.rpt]
set wiring_faults [hook_check_wiring]
save_stage final
write_verilog $results/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
report_hold_summary final_eco_FF $mode
record_figure final_eco "router violations $mode" $violations
record_figure final_eco "wiring faults $mode" $wiring_faults
record_figure final_eco "delay buffers $mode" [llength $failing]
