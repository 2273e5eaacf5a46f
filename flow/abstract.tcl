source flow/common.tcl

# Views of a level: the LEF once, and the Liberty of one corner in each session,
# because a session with several corners gives every view the slow clock-to-output.
set level $::env(LEVEL)
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
load_stage $stage $corner
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]

# The port drivers stay out of the view: the top times its own drivers, and the
# model would otherwise count the clock port's driver into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
load_constraints high
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[hook_extract_args]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
