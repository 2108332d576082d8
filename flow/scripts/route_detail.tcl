# Before detailed routing: padding for the legalization below and for the antenna diodes, the
# signal layers of the global route, and the clock nets above the leaf level on Metal4 and Metal5
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5
source $::env(PROJECT_ROOT)/flow/scripts/route_clock.tcl

# Pins under rail jogs
# The Metal2 jogs of the rail via stacks cover about 1 um of the row above or below their rail.
# The repairs at global routing size and place cells without regard to them, so a pin can end up
# wholly under a jog, where no Via1 fits (DRT-0073). Such a cell is moved off the jog by a
# placement blockage over it, and the nets of the moved cells are routed again. A pin that reaches
# less than 0.5 um past a jog is shut too, since the Metal2 pad of a via on it cannot keep its
# spacing to the jog.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set reach [expr {round(0.5 * $dbu)}]
set bucket [expr {10 * $dbu}]

set jogs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal2} continue
      set jog [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      dict lappend jogs [expr {[$box xMin] / $bucket}] $jog
    }
  }
}

proc shut_pins {block jogs bucket} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      set key [expr {[$box xMin] / $bucket}]
      foreach near [list [expr {$key - 1}] $key] {
        if {![dict exists $jogs $near]} continue
        foreach jog [dict get $jogs $near] {
          lassign $jog xl yl xh yh
          if {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] >= $yl && [$box yMax] <= $yh} {
            lappend found [list $inst $jog]
          }
        }
      }
    }
  }
  return $found
}

global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
  set shut [shut_pins $block $jogs $bucket]
  puts "Pins under rail jogs, round $round: [llength $shut]"
  if {![llength $shut]} break
  set blockages {}
  foreach entry $shut {
    lassign $entry inst jog
    lassign $jog xl yl xh yh
    set row [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block $xl [$row yMin] $xh [$row yMax]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# The legalizer pulls a tie cell back towards the macro pin that it drives, under the same jog, so a
# cell still shut after the rounds is stepped along its row, a site at a time, until no pin of it lies
# under a jog. The tie cells are held while the rest is legalized around it.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 1} {$round <= 3} {incr round} {
  set shut [shut_pins $block $jogs $bucket]
  if {![llength $shut]} break
  set stepped {}
  foreach entry $shut {
    set inst [lindex $entry 0]
    if {[lsearch -exact $stepped $inst] >= 0} continue
    lassign [$inst getLocation] x y
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16} {
      $inst setLocation [expr {$x + $step * $site}] $y
      set still 0
      foreach other [shut_pins $block $jogs $bucket] {
        if {[lindex $other 0] eq $inst} {
          set still 1
        }
      }
      if {!$still} break
    }
    lappend stepped $inst
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "Pins under rail jogs, stepping round $round: [llength $stepped] cells stepped, [llength [shut_pins $block $jogs $bucket]] pins still shut"
}
global_route -end_incremental
