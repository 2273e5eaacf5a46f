source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Hold repair of the routed design at the fast corner, in a session for each mode:
# high from the routed stage, then shift, then low, which also fills and writes the
# final netlist.
set mode $::env(MODE)
load_stage [expr {$mode eq "high" ? "5_route" : "final"}] FF
set ::clock_tree_built 1
load_constraints $mode
set_layout_dont_use
set_layout_padding
level_place_setup
level_hold_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
hook_repair_routed_timing hold [expr {$mode eq "shift" ? $routed_shift_hold_margin : $routed_hold_margin}]

# FILL
# Rows carry the implant of their cells' Vt, so each filler is taken in every Vt.
if {$mode eq "low"} {
  set fillers {}
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell {_*}]
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Repair can leave a routed net with no pin on it, which a SPEF reader rejects.
set floating 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr floating
  }
}
puts "floating nets removed: $floating"

set violations [hook_check_route $reports/final_drc.rpt]
set wiring_faults [hook_check_wiring]
save_stage final
if {$mode eq "low"} {
  write_verilog $results/final.v
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
report_hold_summary final_FF $mode
if {$mode eq "low"} {
  report_cells final
  report_figures final
  record_figure final "router violations" $violations
  record_figure final "wiring faults" $wiring_faults
}
