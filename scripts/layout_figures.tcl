source flow/common.tcl

load_libraries SS
if {![file isfile $::env(LAYOUT)]} {
  error "layout figures: missing layout $::env(LAYOUT)"
}
read_db $::env(LAYOUT)

# AREAS AND VT
# Fill, taps and end caps are counted apart from the logic; macros and hardened
# blocks sit in the core, so they count towards its use but not towards the Vt share.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set macro_area 0.0
set macros 0
set filler_area 0.0
set fillers 0
set logic_area 0.0
set logic 0
array set vt_count {L 0 R 0 SL 0 other 0}
array set vt_area {L 0.0 R 0.0 SL 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr fillers
    set filler_area [expr {$filler_area + $area}]
    continue
  }
  incr logic
  set logic_area [expr {$logic_area + $area}]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  incr vt_count($flavour)
  set vt_area($flavour) [expr {$vt_area($flavour) + $area}]
}

set channel [open $::env(FIGURES) w]
puts $channel [format "%-28s %s" layout $::env(LAYOUT)]
puts $channel [format "%-28s %.3f" "core area um2" $core_area]
puts $channel [format "%-28s %d %.3f" "macros count area" $macros $macro_area]
puts $channel [format "%-28s %d %.3f" "fill and tap count area" $fillers $filler_area]
puts $channel [format "%-28s %d %.3f" "logic cells count area" $logic $logic_area]
foreach flavour {L R SL other} {
  puts $channel [format "%-28s %d %.3f" "vt $flavour count area" $vt_count($flavour) $vt_area($flavour)]
}
close $channel
puts "wrote $::env(FIGURES)"
