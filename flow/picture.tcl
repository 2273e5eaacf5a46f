read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set resolution [expr {[$die dy] / double($dbu) / 1400.0}]

# The routed layout is shown with its wires, the placed one as cells and heat maps.
if {$::env(STAGE) eq "final"} {
  save_image -resolution $resolution $::env(RESULTS)/final.png
  exit
}

set plain {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend plain -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -resolution $resolution {*}$plain $::env(RESULTS)/$::env(STAGE).png

gui::set_heatmap Placement ShowLegend 1
save_image -resolution $resolution {*}$plain -display_option {"Heat Maps/Placement Density" true} \
  $::env(RESULTS)/$::env(STAGE)_density.png
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution {*}$plain -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
  $::env(RESULTS)/$::env(STAGE)_rudy.png

