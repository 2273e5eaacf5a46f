# SIGN-OFF SESSION
# The ir session's own script is run again as saved, so that sources, cell powers
# and layer resistances are exactly sign-off's. It writes its voltage files into the
# current folder, which is why the session starts in PICTURE_DIR.
set supply $::env(IR_NET)
set layers {M1 M5 M6 M7 M8 M9}
file mkdir $::env(PICTURE_DIR)
cd $::env(PICTURE_DIR)
source $::env(IR_DIR)/$supply.tcl

# HEAT MAPS
# The heat map keeps the worst drop of the nodes in each 2 um bin, on one scale for
# every layer. Its layer can be chosen only once it has been drawn, so M1, which it
# shows first, comes first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {[[$block getDieArea] dy] / double($dbu) / 640.0}]
set hidden {-display_option {Instances/StdCells/* false}}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}
gui::set_heatmap IRDrop Net $supply
gui::set_heatmap IRDrop GridX 2
gui::set_heatmap IRDrop GridY 2
gui::set_heatmap IRDrop ShowLegend 1
foreach layer $layers {
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop rebuild
  save_image -resolution $resolution {*}$hidden -display_option {"Heat Maps/IR Drop" true} ${supply}_$layer.png
  gui::dump_heatmap IRDrop ${supply}_$layer.csv
}

# WORST DROP BY LAYER
# Over each quad, and over the rest of the die.
set areas {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsp_quad"} {
    set box [$inst getBBox]
    lappend areas [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set areas [lsort -index 0 $areas]
set header [format "%-6s" layer]
foreach area $areas {
  append header [format " %8s" [lindex $area 0]]
}
puts "$header     rest  (worst drop, mV)"
foreach layer $layers {
  set worst [dict create rest 0.0]
  set file [open ${supply}_$layer.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set name rest
    foreach area $areas {
      lassign $area inst left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set name $inst
      }
    }
    if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
      dict set worst $name $value
    }
  }
  close $file
  set row [format "%-6s" $layer]
  foreach area $areas {
    set name [lindex $area 0]
    if {[dict exists $worst $name]} {
      append row [format " %8.2f" [dict get $worst $name]]
    } else {
      append row [format " %8s" -]
    }
  }
  puts "$row [format %8.2f [dict get $worst rest]]"
}
