source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Timing of the placed design in the second functional mode, in a session of its own.
load_stage 3_place
load_constraints low
estimate_parasitics -placement
report_timing_summary 3_place low

# CONGESTION
# A trial global route of the placement, not saved.
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose

# SCAN CHAINS
source flow/scan_chains.tcl
trace_scan_chains $reports/3_place_scan.rpt
