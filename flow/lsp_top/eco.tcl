source flow/common.tcl
source flow/lsp_top/setup.tcl

# Hold repair behind the tree at the fast corner, in a session of that corner alone.
load_stage 4_cts FF
set ::clock_tree_built 1
load_constraints high
set_layout_dont_use
level_place_setup

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set file $reports/4_eco_hold.rpt
report_worst_slack -min -digits 1 > $file
report_tns -min -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_cells 4_eco
report_figures 4_eco
save_stage 4_eco
