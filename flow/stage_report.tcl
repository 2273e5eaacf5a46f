source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Timing of a saved stage in one mode at one corner, in a session of its own:
# setup at the slow corner, hold at the fast one.
set stage $::env(REPORTED_STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
load_constraints $mode

switch $stage {
  5_global {
    estimate_parasitics -global_routing
  }
  5_route - final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
  }
  default {
    estimate_parasitics -placement
  }
}
# Constraints that read the tree's clock arrivals read them again with the parasitics.
if {[llength [info procs set_quad_scan_clock_latency]]} {
  set_quad_scan_clock_latency
}

if {$corner eq "FF"} {
  report_hold_summary ${stage}_FF $mode
} else {
  report_timing_summary $stage $mode
  report_insertion $stage $mode
}
