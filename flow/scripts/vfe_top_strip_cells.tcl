# Global placement lets a few cells overflow onto the blocked partitions, mostly gates that join
# pins of both rows. Each goes to the strip nearest to the middle of its nets, so that repair
# buffers its nets from where legalization will leave it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 {}
set y0 {}
set x1 {}
set y1 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend x0 [$box xMin]
  lappend y0 [$box yMin]
  lappend x1 [$box xMax]
  lappend y1 [$box yMax]
}
set halo [expr {round(6.0 * $dbu)}]
set left [expr {[tcl::mathfunc::min {*}$x0] - $halo}]
set bottom [expr {[tcl::mathfunc::min {*}$y0] - $halo}]
set right [expr {[tcl::mathfunc::max {*}$x1] + $halo}]
set top [expr {[tcl::mathfunc::max {*}$y1] + $halo}]

set most_pins 32
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {!($x > $left && $x < $right && $y > $bottom && $y < $top)} continue

  # mean of the middles of the nets that this cell connects to, one vote a net
  # Nets with many pins (scan_en, the resets) get buffer trees of their own and stay out. Counted
  # pin by pin, scan_en alone outweighed every other net and sent each scan flop to the east strip,
  # the port registers of the down-converter streams included, 3.3 mm from their pins.
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found ox oy
      if {$found} {
        lappend others [list $ox $oy]
      } else {
        lappend others [[$other getInst] getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} {
        lappend others [list $bx $by]
      }
    }
    if {![llength $others] || [llength $others] > $most_pins} continue
    set net_x 0.0
    set net_y 0.0
    foreach place $others {
      set net_x [expr {$net_x + [lindex $place 0]}]
      set net_y [expr {$net_y + [lindex $place 1]}]
    }
    set sum_x [expr {$sum_x + $net_x / [llength $others]}]
    set sum_y [expr {$sum_y + $net_y / [llength $others]}]
    incr count
  }
  if {!$count} continue
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]

  # nearest of the north, south and east strips
  set choices [list \
    [list [expr {abs($top - $mean_y)}] $mean_x [expr {$top + $dbu}]] \
    [list [expr {abs($mean_y - $bottom)}] $mean_x [expr {$bottom - [$master getHeight] - $dbu}]] \
    [list [expr {abs($right - $mean_x)}] [expr {$right + $dbu}] $mean_y]]
  lassign [lindex [lsort -real -index 0 $choices] 0] - new_x new_y
  set new_x [expr {max($left + $halo, min(int($new_x), [[$block getDieArea] xMax] - [$master getWidth] - 20 * $dbu))}]
  $inst setLocation $new_x [expr {int($new_y)}]
  incr moved
}
puts "Strip cells: $moved cells moved off the partitions"
