source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage 5_global
set ::clock_tree_built 1
load_constraints high
set_layout_dont_use
set_layout_padding
level_place_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# A short left behind stops extraction, so the last markers are mended first.
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 {*}[hook_detailed_route_args]
if {[hook_check_route $reports/5_route_drc.rpt] > 0 && [hook_finish_route $reports/5_route_drc.rpt] > 0} {
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 {*}[hook_detailed_route_args]
}
# Markers that remain are recorded with the stage; extraction then reads the shorts
# as touching nets instead of stopping.
set violations [hook_check_route $reports/5_route_drc.rpt]
if {$violations > 0} {
  puts "detailed route: $violations violations left, see $reports/5_route_drc.rpt"
}

# ANTENNAS
set antenna_count [check_antennas -report_file $reports/5_route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1 {*}[hook_detailed_route_args]
  set antenna_count [check_antennas -report_file $reports/5_route_antenna.rpt]
}

# ROUTED TIMING
# Setup at the slow corner here; hold follows at the fast corner in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
hook_repair_routed_timing setup [expr {[info exists routed_setup_margin] ? $routed_setup_margin : 0}]

set violations [hook_check_route $reports/5_route_drc.rpt]
set wiring_faults [hook_check_wiring]
save_stage 5_route

# REPORTS
# Extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
report_timing_summary 5_route high
report_insertion 5_route high
report_cells 5_route
report_figures 5_route
record_figure 5_route "router violations" $violations
record_figure 5_route "wiring faults" $wiring_faults
record_figure 5_route "antenna violations" $antenna_count
