source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage 2_scan
load_constraints high
set_layout_dont_use
set_layout_padding

level_place_setup

# PORT BUFFERS
# Every port that switches gets its own buffer, as a block's outputs would else
# drive the top's wires from inside flops. Nets held by the level stay as they are.
if {$buffer_ports} {
  buffer_ports -inputs -outputs
  # The nets between the ports and their buffers are then held, so that no repair
  # takes a port's buffer away again.
  set port_nets {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    # Scan ports are left to the chains, whose first flops get their hold buffers there.
    if {![sta::is_clock_src [sta::get_port_pin $port]] && ![string match scan_* [get_name $port]]} {
      lappend port_nets {*}[get_nets -quiet -of_objects $port]
    }
  }
  set_dont_touch $port_nets
  puts "port buffers: [llength $port_nets] port nets held"
}

# SCAN CLOCK
# scan_clk is no clock in the functional modes, so setup repair would take its wire
# to the test muxes for data and string inverters on it: 94 ps on the quad's pclk
# branch alone, which the first flops of the chains then missed in shift hold. The
# port's net and the net from its buffer to the test muxes stay as they are.
set scan_clock_nets [get_nets -quiet -of_objects [get_ports -quiet scan_clk]]
foreach net $scan_clock_nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match *BUF* [get_property $cell ref_name]]} {
      lappend scan_clock_nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
if {[llength $scan_clock_nets]} {
  set_dont_touch $scan_clock_nets
}
puts "scan clock: [llength $scan_clock_nets] nets held"
level_place_roots

# GLOBAL PLACEMENT
global_placement -timing_driven {*}$place_options -density $place_density -random_seed 1

# PORT BUFFERS AT THEIR PINS
# Global placement pulls a port's buffer towards its logic: one quad output buffer
# stood 100 um from its pin, and the held net between them reached 311 ps of slew.
# Where a level asks for it, each buffer is put beside its pin, legalized there and
# kept.
if {$buffer_ports && $port_buffers_at_pins} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set pin_box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2, [$core yMax] - $height))}]
    $inst setLocation $x $y
    lappend port_buffers $inst
  }
  detailed_placement
  foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
  }
  puts "port buffers: [llength $port_buffers] placed beside their pins"
}

# SCAN CHAINS
# Chains are stitched by location here, once the flops have their places.
source flow/scan_chains.tcl
stitch_scan_chains
if {[info exists scan_enable_fanout]} {
  build_scan_enable_tree scan_en $scan_enable_fanout
}

# REPAIR
estimate_parasitics -placement
repair_design {*}[hook_repair_design_args]

# The scan enable tree that repair_design has built stays a tree: setup repair would
# otherwise string its buffers into chains for the 3 ns shift budget.
set scan_enable_nets [buffer_tree_nets scan_en]
set_dont_touch [get_nets $scan_enable_nets]
puts "scan enable: [llength $scan_enable_nets] nets held"
repair_timing -setup

join_fences

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 3_place high
report_cells 3_place
report_figures 3_place
save_stage 3_place
