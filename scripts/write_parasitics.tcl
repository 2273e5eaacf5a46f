source flow/common.tcl

load_libraries SS
read_db $::env(LAYOUT)

# An unrouted stage gives only its netlist.
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog $::env(NETLIST_OUT)
} else {
  # ASAP7 has one set of extraction rules, so every corner's file holds the same values.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[hook_extract_args]
  foreach corner $::env(SPEF_CORNERS) {
    set file $::env(SPEF_DIR)/final_$corner.spef
    write_spef $file.new
    file rename -force $file.new $file
  }
}
