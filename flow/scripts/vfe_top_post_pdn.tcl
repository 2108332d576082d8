# After the top's grid: the reserved tracks, then routing blockages over the channels
source $::env(PROJECT_ROOT)/flow/scripts/reserved_tracks.tcl

# Channels between and beside the partitions
# The channels carry the grid alone and have no rows. Without a blockage the router took nets
# between the north and south strips through the column channel, one of them 5.2 mm long, where no
# buffer can stand (2.96 ns of slew at its end in route-top-4). Metal1 to Metal4 are blocked over
# every channel and over the west margin beside the rows, so that such nets run through the east
# strip, where they can be buffered. Metal5 stays open for the horizontal grid and the reserved
# tracks' own blockages.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set xs {}
set ys {}
foreach box $partitions {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

# gaps between partitions along one axis: pairs of edges with no partition between them
proc gaps {partitions low_edge high_edge from to} {
  set edges {}
  foreach box $partitions {
    lappend edges [list [$box $low_edge] [$box $high_edge]]
  }
  set edges [lsort -integer -index 0 $edges]
  set found {}
  set reach $from
  foreach edge $edges {
    lassign $edge low high
    if {$low > $reach} {
      lappend found [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  return $found
}

set channels {}
foreach gap [gaps $partitions xMin xMax [$die xMin] $x_high] {
  lassign $gap left right
  lappend channels [list $left $y_low $right $y_high]
}
foreach gap [gaps $partitions yMin yMax $y_low $y_high] {
  lassign $gap bottom top
  lappend channels [list $x_low $bottom $x_high $top]
}
foreach channel $channels {
  lassign $channel xl yl xh yh
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh
  }
  puts [format "Channel blocked on Metal1 to Metal4: (%.2f %.2f) to (%.2f %.2f) um" \
    [expr {$xl / 1000.0}] [expr {$yl / 1000.0}] [expr {$xh / 1000.0}] [expr {$yh / 1000.0}]]
}
