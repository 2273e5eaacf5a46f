set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The first Vt read gives the flops and the time unit (ps). Macros come last.
foreach lib $::env(LIB_FILES_SS) {
  read_liberty $lib
}
foreach lib [split [string trim $::env(SYNTH_MACRO_LIBS)]] {
  if {$lib ne ""} { read_liberty $lib }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(SYNTH_MACRO_LEFS)] {
  read_lef $lef
}

# BARRED CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop comes out with QN for the swap.
# Scan flops, clock gates and latches come only from the RTL or the layout. FAx1 has
# only the weakest drive: its sum output reached a 240 ps slew on the quad's scrambler
# and missed the core clock by 40 ps at global route, where repair cannot size it.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_*
}

# Flops and clock gates of the first Vt alone, so that every register has one scan twin
# and the trees see one kind of clock pin.
regexp {_(L|R|SL)VT_} [lindex $::env(LIB_FILES_SS) 0] -> flop_vt
foreach vt {L R SL} {
  if {$vt ne $flop_vt} {
    set_dont_use [list DFF*_ASAP7_75t_$vt]
  }
}

# SOURCES
set_flatten_separator /
set_register_policy keep
set_keep_registers
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$::env(SYNTH_RTL)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SYNTH_SDC)

# Scan ports are left untimed here. The chains exist only once the layout has
# stitched them, and the functional constraints bound the chain ports only where
# scan flops stand; without this a 3 ns shift budget into a hardened block sets the
# worst slack, and the whole clock is relaxed to it.
set scan_ports [get_ports -quiet {scan_in* scan_en}]
if {[llength $scan_ports]} {
  set_false_path -from $scan_ports
}
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_outputs]} {
  set_false_path -to $scan_outputs
}

# Kit cells of the wrappers keep their size and place in the clock trees.
set wrapped [get_cells -quiet -hierarchical {*/u_cell */u_inv}]
puts "kit cells held: [llength $wrapped]"
if {[llength $wrapped]} {
  set_dont_touch $wrapped
}

# BUILD
# The inner stages guide the equivalence check and leave the netlist as it is.
set stages [file join [file dirname $::env(SYNTH_NETLIST)] synth_stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

report_results > $results/synth_results.txt
report_estimate > $results/synth_estimate.txt
report_cell_usage > $results/synth_cells.txt
write_register_record $results/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
