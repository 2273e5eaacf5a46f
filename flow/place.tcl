source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage 2_scan
load_constraints high
set_layout_dont_use

level_place_setup

# PORT BUFFERS
# Every port that switches gets its own buffer, as a block's outputs would else
# drive the top's wires from inside flops. Nets held by the level stay as they are.
if {$buffer_ports} {
  buffer_ports -inputs -outputs
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed 1

# SCAN CHAINS
# Chains are stitched by location here, once the flops have their places.
source flow/scan_chains.tcl
stitch_scan_chains

# REPAIR
estimate_parasitics -placement
repair_design {*}[hook_repair_design_args]

# The scan enable tree that repair_design has built stays a tree: setup repair would
# otherwise string its buffers into chains for the 3 ns shift budget.
set scan_enable_nets [buffer_tree_nets scan_en]
set_dont_touch [get_nets $scan_enable_nets]
puts "scan enable: [llength $scan_enable_nets] nets held"
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 3_place high
report_cells 3_place
report_figures 3_place
save_stage 3_place
