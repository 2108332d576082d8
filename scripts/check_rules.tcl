# Manufacturability rules of a routed level: clock layers, cell padding, reserved Metal5 tracks.
# Run as: RULES_LEFS="..." RULES_DEF=FILE openroad -exit -no_init scripts/check_rules.tcl
# Exit 0 when all three counts are zero, 1 on a violation, 2 when the check cannot run.

proc fail_to_run {message} {
  puts "ERROR check_rules: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# via boxes on one layer, placed at a point
proc via_boxes {via layer x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Every shape of a routed net as {kind layer box}: kind is wire or via, layer the wire's layer
# or the via's upper metal, box its outline, or the via pad on the requested layer.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend shapes [list via $via [$point getX] [$point getY] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] 0 0 \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# a box in a master's or partition's coordinates, placed by an instance's origin and orientation
proc place_box {inst box} {
  lassign $box xl yl xh yh
  lassign [$inst getOrigin] x y
  switch [$inst getOrient] {
    R0 { set corners [list $xl $yl $xh $yh] }
    MX { set corners [list $xl [expr {-$yh}] $xh [expr {-$yl}]] }
    MY { set corners [list [expr {-$xh}] $yl [expr {-$xl}] $yh] }
    R180 { set corners [list [expr {-$xh}] [expr {-$yh}] [expr {-$xl}] [expr {-$yl}]] }
    R90 { set corners [list [expr {-$yh}] $xl [expr {-$yl}] $xh] }
    R270 { set corners [list $yl [expr {-$xh}] $yh [expr {-$xl}]] }
    MXR90 { set corners [list $yl $xl $yh $xh] }
    MYR90 { set corners [list [expr {-$yh}] [expr {-$xh}] [expr {-$yl}] [expr {-$xl}]] }
  }
  lassign $corners xl yl xh yh
  return [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
}

proc inside {box window} {
  lassign $box xl yl xh yh
  lassign $window wxl wyl wxh wyh
  return [expr {$xl >= $wxl && $yl >= $wyl && $xh <= $wxh && $yh <= $wyh}]
}

proc via_layers {via} {
  if {[catch {list [$via getBottomLayer] [$via getTopLayer]} layers]} {
    set layers {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} $layers]
}

# Metal5 rectangles of one block, in its own coordinates, with the block obstructions kept apart
proc metal5_shapes {block metal5 skip_masters} {
  set shapes {}

  # signal wires and their via pads
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      lassign $shape kind object x y box
      if {$kind eq "wire"} {
        if {$object eq $metal5} {
          lappend shapes [list [$net getName] $box]
        }
      } else {
        foreach pad [via_boxes $object $metal5 $x $y] {
          lappend shapes [list [$net getName] $pad]
        }
      }
    }
  }

  # special wires and their vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach pad [via_boxes $via $metal5 $x $y] {
            lappend shapes [list [$net getName] $pad]
          }
        } elseif {[$box getTechLayer] eq $metal5} {
          lappend shapes [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }

  # pins of the level
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend shapes [list "pin [$bterm getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }

  # obstructions and pins of the cells and macros, except partitions read from their own DEF
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $skip_masters} continue
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne $metal5} continue
      lappend shapes [list "cell [$inst getName]" [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }

  # metal fill
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $metal5} {
      set rect [$fill getRect]
      lappend shapes [list fill [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }

  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $shapes $obstructions]
}

if {[catch {
  # inputs
  set lefs [setting RULES_LEFS ""]
  set def_file [setting RULES_DEF ""]
  set odb_file [setting RULES_ODB ""]
  if {$lefs eq "" && $odb_file eq ""} {
    fail_to_run "RULES_LEFS is not set"
  }
  if {$def_file eq "" && $odb_file eq ""} {
    fail_to_run "neither RULES_DEF nor RULES_ODB is set"
  }
  foreach file [concat $lefs $def_file $odb_file] {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }
  if {$odb_file ne ""} {
    read_db $odb_file
    foreach lef $lefs {
      read_lef $lef
    }
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $def_file
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail_to_run "no design was read"
  }
  set tech [$db getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set report_limit [setting RULES_REPORT_LIMIT 20]
  puts "check_rules: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  if {$metal4 eq "NULL" || $metal5 eq "NULL"} {
    fail_to_run "the technology has no Metal4 or Metal5"
  }

  # Rule 1: clock nets above the leaf level on Metal4 and Metal5
  #
  # The clock network starts at the clock ports and passes every single-input buffering cell
  # (one signal input and one signal output in its LEF: buffers, inverters and delay cells) and
  # clock gates on their CLK pin. Antenna diodes are no load. A clock net is a leaf net, and
  # exempt, only when a sink hangs on it (a register, latch, SRAM or partition clock pin, any
  # load that the tree does not pass). On every other clock net each wire must lie on Metal4 or
  # Metal5 and each via must join those two. The level's own clock ports are clock shapes too, so
  # each of their pin shapes must lie on Metal4 or Metal5. Pin access at a cell is the exception:
  # a wire or via on a lower level is accepted when it lies wholly inside one of the net's cell
  # pins grown by one site (0.48 um) on every side, which holds the via stack down to the pin and
  # the router's short jog beside it, and nothing longer. A port gets no such window.
  set clock_ports [setting RULES_CLOCK_PORTS "core_clk ctrl_clk"]
  set clock_gates [setting RULES_CLOCK_GATES "sg13g2_slgcp_* sg13g2_lgcp_*"]
  set access [um 0.48]

  # masters by their signal pins
  proc clock_role {master pin} {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      return none
    }
    if {[$master isBlock]} {
      return sink
    }
    foreach pattern $::clock_gates {
      if {[string match $pattern [$master getName]]} {
        return [expr {$pin eq "CLK" ? "through" : "sink"}]
      }
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { return sink }
      }
    }
    return [expr {$inputs == 1 && $outputs == 1 ? "through" : "sink"}]
  }

  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  if {![llength $queue]} {
    fail_to_run "none of the clock ports ($clock_ports) is in the design"
  }

  set seen [dict create]
  set upper_nets {}
  set leaf_nets 0
  set passed [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      switch [clock_role $master [[$iterm getMTerm] getName]] {
        none continue
        sink {
          set leaf 1
          continue
        }
      }
      dict incr passed [$master getName]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$leaf} {
      incr leaf_nets
    } else {
      lappend upper_nets $net
    }
  }
  puts "check_rules: clock cells passed: [join [lmap name [lsort [dict keys $passed]] {
    format "%s %d" $name [dict get $passed $name]
  }] {, }]"

  set clock_violations 0
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $metal4 || $layer eq $metal5} continue
        incr clock_violations
        if {$clock_violations <= $report_limit} {
          puts "  clock_layers: port $port pin on [$layer getName] at\
            ([join [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}] {, }])"
        }
      }
    }
  }
  foreach net $upper_nets {
    set windows {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # an unrouted clock net cannot be shown to keep the rule
      incr clock_violations
      puts "  clock_layers: [$net getName] has no routing"
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind object x y box
      if {$kind eq "wire"} {
        set allowed [expr {$object eq $metal4 || $object eq $metal5}]
        set what "[$object getName] wire"
      } else {
        set layers [via_layers $object]
        set allowed [expr {[lindex $layers 0] eq $metal4 && [lindex $layers end] eq $metal5}]
        set what "via [$object getName]"
      }
      if {$allowed} continue
      set accessed 0
      foreach window $windows {
        if {[inside $box $window]} {
          set accessed 1
          break
        }
      }
      if {$accessed} continue
      incr clock_violations
      if {$clock_violations <= $report_limit} {
        puts "  clock_layers: [$net getName] $what at ([join [lmap v $box {expr {$v / double($dbu)}}] {, }])"
      }
    }
  }
  puts "check_rules: [llength $upper_nets] clock nets above the leaf level, $leaf_nets leaf nets"

  # Rule 2: one free site left and right of every cell with five or more signal pins
  #
  # Signal pins are the LEF pins that are neither power nor ground. A neighbour is any placed
  # instance other than a spacer (fill and decap cells, which are placed into the gaps last)
  # whose outline overlaps the cell's rows and comes closer than one site width. The row's end
  # is no neighbour.
  set site_width 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  if {$site_width == 0} {
    fail_to_run "the design has no rows"
  }

  set padded_masters [dict create]
  set rows [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
    if {[$master isBlock]} {
      lappend macros $entry
      continue
    }
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      dict set padded_masters $name [expr {$signals >= 5}]
    }
    dict lappend rows [$box yMin] $entry
  }

  set padding_violations 0
  set padded_count 0
  dict for {row_y entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $entries $index] xl xh yl yh inst
      if {![dict get $padded_masters [[$inst getMaster] getName]]} continue
      incr padded_count
      set near {}
      if {$index > 0} {
        set left [lindex $entries [expr {$index - 1}]]
        if {$xl - [lindex $left 1] < $site_width} {
          lappend near [[lindex $left 4] getName]
        }
      }
      if {$index < $count - 1} {
        set right [lindex $entries [expr {$index + 1}]]
        if {[lindex $right 0] - $xh < $site_width} {
          lappend near [[lindex $right 4] getName]
        }
      }
      foreach macro $macros {
        lassign $macro mxl mxh myl myh minst
        if {$myl >= $yh || $myh <= $yl} continue
        if {($mxl >= $xh && $mxl - $xh < $site_width) || ($mxh <= $xl && $xl - $mxh < $site_width) ||
            ($mxl < $xh && $mxh > $xl)} {
          lappend near [$minst getName]
        }
      }
      if {[llength $near]} {
        incr padding_violations
        if {$padding_violations <= $report_limit} {
          puts "  padding: [$inst getName] ([[$inst getMaster] getName]) beside [join $near {, }]"
        }
      }
    }
  }
  puts "check_rules: $padded_count cells with five or more signal pins"

  # Rule 3: one Metal5 track in four free across the outline
  #
  # Reserved tracks lie at y = die origin + RULES_M5_PHASE + k * 1.68 um. A Metal5 shape blocks a
  # reserved track when it comes closer than the layer's minimum spacing to a minimum-width wire
  # on it, so the band held free is the width plus twice the spacing (0.62 um on this kit).
  # Routing obstructions wholly inside a band are the level's own reservation and do not count.
  # A partition placed as a macro counts with the Metal5 shapes of its own routed DEF
  # (RULES_PARTITIONS, pairs of master and DEF), placed at the instance's location and
  # orientation. Without its DEF a partition counts with its LEF obstructions.
  set pattern [um 1.68]
  set phase [um [setting RULES_M5_PHASE 0]]
  set clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
  set first_track [expr {[$die yMin] + $phase}]

  set partitions [dict create]
  foreach pair [setting RULES_PARTITIONS ""] {
    lassign [split $pair =] master_name partition_def
    if {![file readable $partition_def]} {
      fail_to_run "cannot read the partition DEF $partition_def"
    }
    dict set partitions $master_name $partition_def
  }

  lassign [metal5_shapes $block $metal5 [dict keys $partitions]] shapes obstructions

  # partitions from their DEF, read into a database of their own
  dict for {master_name partition_def} $partitions {
    set instances {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend instances $inst
      }
    }
    if {![llength $instances]} {
      fail_to_run "no instance of the partition $master_name"
    }
    set partition_db [odb::dbDatabase_create]
    foreach lef $lefs {
      odb::read_lef $partition_db $lef
    }
    set partition_tech [$partition_db getTech]
    set partition_chip [odb::read_def $partition_tech $partition_def]
    if {$partition_chip eq "NULL"} {
      fail_to_run "cannot read the partition DEF $partition_def"
    }
    set partition_block [$partition_chip getBlock]
    set partition_die [$partition_block getDieArea]
    lassign [metal5_shapes $partition_block [$partition_tech findLayer Metal5] {}] inner inner_obstructions
    puts "check_rules: partition $master_name, [llength $inner] Metal5 shapes, [llength $instances] instances"
    foreach inst $instances {
      foreach shape [concat $inner [lmap box $inner_obstructions {list obstruction $box}]] {
        lassign $shape owner box
        lassign $box xl yl xh yh
        set placed [place_box $inst [list [expr {$xl - [$partition_die xMin]}] [expr {$yl - [$partition_die yMin]}] \
          [expr {$xh - [$partition_die xMin]}] [expr {$yh - [$partition_die yMin]}]]]
        if {$owner eq "obstruction"} {
          lappend obstructions $placed
        } else {
          lappend shapes [list "[$inst getName]/$owner" $placed]
        }
      }
    }
  }

  proc blocks_track {box} {
    lassign $box xl yl xh yh
    if {$xh <= [$::die xMin] || $xl >= [$::die xMax]} {
      return 0
    }
    # the first reserved track whose band reaches above the shape's lower edge
    set k [expr {int(floor(double($yl - $::clearance - $::first_track) / $::pattern)) + 1}]
    set track [expr {$::first_track + $k * $::pattern}]
    return [expr {$track - $::clearance < $yh && $track >= [$::die yMin] && $track <= [$::die yMax]}]
  }

  set reserve_violations 0
  foreach shape $shapes {
    lassign $shape owner box
    if {![blocks_track $box]} continue
    incr reserve_violations
    if {$reserve_violations <= $report_limit} {
      puts "  m5_reserve: $owner at ([join [lmap v $box {expr {$v / double($dbu)}}] {, }])"
    }
  }
  set own_reservations 0
  foreach box $obstructions {
    lassign $box xl yl xh yh
    set k [expr {int(round(double(($yl + $yh) / 2 - $first_track) / $pattern))}]
    set track [expr {$first_track + $k * $pattern}]
    if {$yl >= $track - $clearance && $yh <= $track + $clearance} {
      incr own_reservations
      continue
    }
    if {![blocks_track $box]} continue
    incr reserve_violations
    if {$reserve_violations <= $report_limit} {
      puts "  m5_reserve: obstruction at ([join [lmap v $box {expr {$v / double($dbu)}}] {, }])"
    }
  }
  puts "check_rules: [llength $shapes] Metal5 shapes, $own_reservations reservation blockages"

  puts "RULE clock_layers $clock_violations"
  puts "RULE padding $padding_violations"
  puts "RULE m5_reserve $reserve_violations"
  set verdict [expr {$clock_violations || $padding_violations || $reserve_violations}]
} message]} {
  fail_to_run $message
}

if {$verdict} {
  puts "check_rules: FAIL"
  exit 1
}
puts "check_rules: PASS"
exit 0
