source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set case_folder $::env(CASE_DIR)
load_stage $stage SS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $case_folder
set expected [open $case_folder/expected.txt w]

# One line per planted fault: the item that must be reported as a miss, and a word
# that its line must hold.
proc expect {item word} {
  puts $::expected "$item\t$word"
  puts "planted $item ($word)"
}

# Standard cells with signal nets on at least two pins, taken in name order so that
# every run plants the same faults.
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set nets 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        incr nets
      }
    }
    if {$nets >= 2} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $cells] {lindex $entry 1}
}

switch $::env(CASE) {
  layout {
    set cells [logic_cells]

    # UNROUTED NET
    set net_names {}
    foreach net [$block getNets] {
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && $pins >= 2 && $pins <= 4 && [$net getWire] ne "NULL"} {
        lappend net_names [$net getName]
      }
    }
    set net [$block findNet [lindex [lsort $net_names] 0]]
    odb::dbWire_destroy [$net getWire]
    expect route/unrouted/[$net getName] "no wire"

    # CELL MOVED AFTER ROUTING
    # Two rows up its pins leave their wires and it lands on other cells.
    set moved [lindex $cells 100]
    lassign [$moved getLocation] x y
    $moved setLocation $x [expr {$y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    expect placement/check_placement check_placement
    expect route/wiring opens

    # SUPPLY PIN
    set cut [lindex $cells 200]
    foreach iterm [$cut getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        expect supply/[$cut getName]/[[$iterm getMTerm] getName] "on no net"
      }
    }

    # GRID
    # The middle ground rail goes on M1, with the vias whose M1 part lies on it (the
    # via arrays up to the M2 rail), cutting the cells along it off.
    set ground [$block findNet VSS]
    set rails {}
    foreach wire [$ground getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
          lappend rails [list [$box yMin] [$box yMax]]
        }
      }
    }
    lassign [lindex [lsort -integer -index 0 $rails] [expr {[llength $rails] / 2}]] low high
    set removed {}
    foreach wire [$ground getSWires] {
      foreach box [$wire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $parts {
          if {[[$part getTechLayer] getName] eq "M1" && [$part yMin] <= $high && [$part yMax] >= $low} {
            lappend removed $box
            break
          }
        }
      }
    }
    foreach box $removed {
      odb::dbSBox_destroy $box
    }
    puts "ground rail at $low: [llength $removed] shapes removed"
    expect grid/VSS/unreached "touch no shape"

    # SHORT
    # A supply stripe on M3 across the middle of the core crosses signal wires.
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set stripe [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $stripe [$tech findLayer M3] [$core xMin] $middle [$core xMax] [expr {$middle + 72}] STRIPE
    expect drc/ "router violations"
  }
  macros {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
      }
    }
    set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
    if {[llength $macros] < 4} {
      error "break_layout: the macros case needs four macros, the stage has [llength $macros]"
    }
    lassign $macros first second third fourth

    # Off the site grid: a macro that is on it now moves by one database unit.
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set shifted ""
    foreach inst [lrange $macros 4 end] {
      if {([[$inst getBBox] xMin] - [lindex [$row getOrigin] 0]) % $site_width == 0} {
        set shifted $inst
        break
      }
    }
    if {$shifted eq ""} {
      error "break_layout: no macro beyond the first four is on the site grid"
    }

    # Fixed macros are released to be moved, and fixed again.
    foreach inst [list $second $fourth $shifted] {
      set status($inst) [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
    }

    # OVERLAP AND OFF THE SITE GRID
    set box [$first getBBox]
    $second setLocation [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1000}]
    expect macro/[$second getName]/overlap [$first getName]

    lassign [$shifted getLocation] x y
    $shifted setLocation [expr {$x + 1}] $y
    expect macro/[$shifted getName]/off_site um

    # NOT PLACED
    $third setPlacementStatus UNPLACED
    expect macro/[$third getName]/status_UNPLACED um

    # OUTSIDE THE CORE, TURNED
    set core [$block getCoreArea]
    $fourth setOrient R90
    $fourth setLocation [expr {[$core xMax] - 1000}] [$core yMin]
    expect macro/[$fourth getName]/outside_core um
    expect macro/[$fourth getName]/orient_R90 um

    foreach inst [list $second $fourth $shifted] {
      $inst setPlacementStatus $status($inst)
    }

    # REGIONS
    # The first region, in name order, grows over a corner of the second, and one of
    # the second's members moves out of it by its own width.
    set regions [lsort -index 0 [lmap region [$block getRegions] {list [$region getName] $region}]]
    if {[llength $regions] < 2} {
      error "break_layout: the macros case needs two regions, the stage has [llength $regions]"
    }
    lassign [lindex $regions 0] first_name first_region
    lassign [lindex $regions 1] second_name second_region
    set corner [lindex [$second_region getBoundaries] 0]
    odb::dbBox_create $first_region [$corner xMin] [$corner yMin] [expr {[$corner xMin] + 2000}] [expr {[$corner yMin] + 2000}]
    expect placement/region/$first_name "overlaps $second_name"
    set member ""
    foreach group [$block getGroups] {
      if {[$group getRegion] eq $second_region && [llength [$group getInsts]]} {
        set member [lindex [$group getInsts] 0]
      }
    }
    if {$member eq ""} {
      error "break_layout: region $second_name has no member"
    }
    set box [$second_region getBoundaries]
    set right [lindex [lsort -integer [lmap part $box {$part xMax}]] end]
    lassign [$member getLocation] x y
    set member_status [$member getPlacementStatus]
    $member setPlacementStatus PLACED
    $member setLocation [expr {$right + 1000}] $y
    $member setPlacementStatus $member_status
    expect placement/region/$second_name "outside it"
  }
  default {
    error "break_layout: unknown case $::env(CASE)"
  }
}

close $expected
write_db $case_folder/$stage.odb
