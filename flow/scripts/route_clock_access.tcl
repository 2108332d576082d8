# After detailed routing: clock nets above the leaf level that still leave Metal4 and Metal5 away
# from their pins. The router takes a short Metal2 or Metal3 way into a pin where a neighbour or a
# rail stack stands in the way of a straight via stack, or joins two abutting clock cells on
# Metal3. Each cell at such a shape is moved off its place while all others stay locked, and the
# nets of the moved cells are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set access [expr {round(0.48 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]

proc grown {box by} {
  list [expr {[$box xMin] - $by}] [expr {[$box yMin] - $by}] [expr {[$box xMax] + $by}] [expr {[$box yMax] + $by}]
}

proc within {box window} {
  lassign $box xl yl xh yh
  lassign $window wxl wyl wxh wyh
  expr {$xl >= $wxl && $yl >= $wyl && $xh <= $wxh && $yh <= $wyh}
}

# the cells at shapes of a clock net (the nearest, and any within about 3 um) that lie below Metal4 outside every pin window
proc stray_cells {net} {
  upvar 1 metal4 metal4 metal5 metal5 access access
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list $iterm [grown [$iterm getBBox] $access]]
  }
  set cells {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
      if {$via ne "NULL" && [$via getBottomLayer] eq $metal4 && [$via getTopLayer] eq $metal5} continue
    } elseif {[$shape getTechLayer] in [list $metal4 $metal5]} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set inside 0
    foreach pin $pins {
      if {[within $box [lindex $pin 1]]} { set inside 1 }
    }
    if {$inside} continue
    set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set nearest ""
    set best 1e18
    foreach pin $pins {
      set pin_box [[lindex $pin 0] getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $cx) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $cy)}]
      if {$distance < $best} {
        set best $distance
        set nearest [[lindex $pin 0] getInst]
      }
      if {$distance < 3 * $access * 2} {
        lappend cells [[lindex $pin 0] getInst]
      }
    }
    lappend cells $nearest
    set cells [lmap cell $cells { expr {[[$cell getMaster] isBlock] ? [continue] : $cell} }]
  }
  odb::delete_dbWireShapeItr $shapes
  return [lsort -unique $cells]
}

# The router's violations beside fixed shapes go first where the level asks for it, since every
# later route would try them again.
if {[info exists ::env(ROUTE_MARKERS_TCL)]} {
  source $::env(ROUTE_MARKERS_TCL)
}

source $::env(PROJECT_ROOT)/flow/scripts/route_clock.tcl
for {set round 1} {$round <= 12} {incr round} {
  set moved {}
  foreach name $upper_nets {
    lappend moved {*}[stray_cells [$block findNet $name]]
  }
  set moved [lsort -unique $moved]
  puts "Clock cells with ways off Metal4 and Metal5, round $round: [llength $moved]"
  foreach inst $moved {
    puts "  [$inst getName] at [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
  }
  if {![llength $moved]} break

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  # The blockage spans the rows above and below too, so that the cell moves along its row, and a
  # cell that comes back to the same fault is pushed further in the next round.
  set blockages {}
  set push [expr {(2 * $round - 1) * $site}]
  foreach inst $moved {
    lassign [grown [$inst getBBox] 0] xl yl xh yh
    set height [expr {$yh - $yl}]
    lappend blockages [odb::dbBlockage_create $block [expr {$xl - $push}] [expr {$yl - $height}] \
      [expr {$xh + $push}] [expr {$yh + $height}]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0
}

# Antennas, where the flow leaves them to this hook, then the router's violations once more
if {[info exists ::env(SKIP_ANTENNA_REPAIR_POST_DRT)] && $::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
  }
}
if {[info exists ::env(ROUTE_MARKERS_TCL)]} {
  source $::env(ROUTE_MARKERS_TCL)
}
