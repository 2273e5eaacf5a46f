source flow/common.tcl

load_libraries SS
if {![file isfile $::env(LAYOUT)]} {
  error "constraints: missing layout $::env(LAYOUT)"
}
read_db $::env(LAYOUT)

# The mode's constraints as the routed layout is timed, with the clock trees built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(SDC_OUT)
