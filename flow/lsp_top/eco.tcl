source flow/common.tcl
source flow/lsp_top/setup.tcl

# Hold repair behind the tree at the fast corner, in a session for each mode: high
# from the tree, then shift and low on its result.
set mode $::env(MODE)
load_stage [expr {$mode eq "high" ? "4_cts" : "4_eco"}] FF
set ::clock_tree_built 1
load_constraints $mode
set_layout_dont_use
set_layout_padding
level_place_setup
level_hold_setup

estimate_parasitics -placement
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
repair_timing -hold -hold_margin $hold_margin
# The AHB-Lite input paths, left out above, are repaired to a margin of their own.
if {$mode ne "shift"} {
  unset_path_exceptions -hold -from [get_ports -filter "direction == input" ahb_*]
  unset_dont_use [get_lib_cells -quiet BUF*_ASAP7_75t_SL]
  set_dont_use [get_lib_cells -quiet BUF*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $ahb_hold_margin
}
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}
set file $reports/4_eco_${mode}_hold.rpt
report_worst_slack -min -digits 1 > $file
report_tns -min -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_cells 4_eco
report_figures 4_eco
save_stage 4_eco
