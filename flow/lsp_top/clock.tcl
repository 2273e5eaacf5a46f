source flow/common.tcl
source flow/lsp_top/setup.tcl

load_stage 3_place
load_constraints high
set_layout_dont_use
level_place_setup

# TREE
# The skew bound keeps the tree from spending skew on data paths beyond the
# architecture's 60 ps per domain.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew

# The mux clock and the port budgets against the mean clock arrival exist only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_HIGH)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 4_cts high
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_cells 4_cts
report_figures 4_cts
save_stage 4_cts
