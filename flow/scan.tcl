source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage 2_floorplan

# SCAN SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt. Both have
# QN only, so the data path is unchanged, and the instance keeps its name, place and
# group. Until the chains are stitched, SE hangs on scan_en and SI on the flop's QN.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $plain_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $plain_name
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name has no scan twin"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets QN]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, [llength $kept] left plain"
set channel [open $reports/2_scan_plain.txt w]
puts $channel [join [lsort $kept] \n]
close $channel

report_cells 2_scan
save_stage 2_scan
