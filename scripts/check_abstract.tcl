# The abstract's open Metal5 tracks against the routed layout's free ones.
# Run as: ABSTRACT_LEF=FILE CHECK_LEFS="..." CHECK_DEF=FILE openroad -exit -no_init scripts/check_abstract.tcl
# Exit 0 when every reserved track is open in the abstract over the whole outline and no track is
# open where the layout has metal, 1 when either fails, 2 when the check cannot run.

proc fail_to_run {message} {
  puts "ERROR check_abstract: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {values} {
  return [join [lmap value $values {format %.3f [expr {$value / double($::dbu)}]}] {, }]
}

# via pads on one layer, placed at a point
proc via_pads {via layer x y} {
  set pads {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $pads
}

# a master's or partition's box, placed by an instance's origin and orientation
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

# Metal5 metal of one block as {owner box}: routed and special wires, via pads, ports, the cells'
# and macros' pins and obstructions, and fill. Partitions read from their own DEF are left out.
proc metal5_metal {block metal5 skip_masters} {
  set shapes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
            foreach pad [via_pads $via $metal5 [$point getX] [$point getY]] {
              lappend shapes [list $name $pad]
            }
          } elseif {[$shape getTechLayer] eq $metal5} {
            lappend shapes [list $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach pad [via_pads $via $metal5 $x $y] {
            lappend shapes [list $name $pad]
          }
        } elseif {[$box getTechLayer] eq $metal5} {
          lappend shapes [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend shapes [list "port [$bterm getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }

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
      lappend shapes [list "cell [$inst getName]" \
        [place_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }

  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $metal5} {
      set rect [$fill getRect]
      lappend shapes [list fill [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  return $shapes
}

# Add a box's x stretch to every track that a wire on it could not pass at the given clearance.
proc mark_tracks {store_name box clearance owner} {
  upvar 1 $store_name store
  lassign $box xl yl xh yh
  set xl [expr {max($xl, $::die_xl)}]
  set xh [expr {min($xh, $::die_xh)}]
  if {$xh <= $xl} return
  set first [expr {max(0, int(floor(double($yl - $clearance - $::die_yl) / $::pitch)) + 1)}]
  for {set track $first} {$track < $::tracks} {incr track} {
    set y [expr {$::die_yl + $track * $::pitch}]
    if {$y - $clearance >= $yh} break
    if {$y + $clearance <= $yl} continue
    dict lappend store $track [list $xl $xh $owner]
  }
}

# the union of stretches, sorted
proc merge {stretches} {
  set merged {}
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch xl xh owner
    if {[llength $merged] && $xl <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($xh, [lindex $merged end 1])}]
    } else {
      lappend merged [list $xl $xh $owner]
    }
  }
  return $merged
}

# the parts of the outline's width that no stretch covers
proc open_stretches {merged} {
  set open {}
  set x $::die_xl
  foreach stretch $merged {
    lassign $stretch xl xh
    if {$xl > $x} {
      lappend open [list $x $xl]
    }
    set x [expr {max($x, $xh)}]
  }
  if {$x < $::die_xh} {
    lappend open [list $x $::die_xh]
  }
  return $open
}

if {[catch {
  set abstract_lef [setting ABSTRACT_LEF ""]
  set lefs [setting CHECK_LEFS ""]
  set def_file [setting CHECK_DEF ""]
  if {$abstract_lef eq "" || $lefs eq "" || $def_file eq ""} {
    fail_to_run "ABSTRACT_LEF, CHECK_LEFS and CHECK_DEF must all be set"
  }
  foreach file [concat $abstract_lef $lefs $def_file] {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail_to_run "no design was read from $def_file"
  }
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set metal5 [$tech findLayer Metal5]
  if {$metal5 eq "NULL"} {
    fail_to_run "the technology has no Metal5"
  }
  set die [$block getDieArea]
  set die_xl [$die xMin]
  set die_yl [$die yMin]
  set die_xh [$die xMax]
  set die_yh [$die yMax]

  # Metal5 tracks at the layer's pitch from the origin; one in four is the chip's
  set pitch [$metal5 getPitch]
  set pattern [expr {round([setting CHECK_M5_PATTERN 1.68] * $dbu)}]
  set phase [expr {round([setting CHECK_M5_PHASE 0] * $dbu)}]
  if {$pitch <= 0 || $pattern % $pitch != 0 || $phase % $pitch != 0} {
    fail_to_run "the reserved pattern ($pattern, phase $phase) is not on the Metal5 pitch ($pitch)"
  }
  set tracks [expr {($die_yh - $die_yl) / $pitch + 1}]
  set clearance [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]

  # the abstract, in a database of its own
  set abstract_db [odb::dbDatabase_create]
  odb::read_lef $abstract_db [lindex $lefs 0]
  set abstract_lib [odb::read_lef $abstract_db $abstract_lef]
  set cell [setting ABSTRACT_CELL [$block getName]]
  set master "NULL"
  if {$abstract_lib ne "NULL"} {
    set master [$abstract_lib findMaster $cell]
  }
  if {$master eq "NULL"} {
    fail_to_run "$abstract_lef has no macro $cell"
  }
  set abstract_metal5 [[$abstract_db getTech] findLayer Metal5]
  puts "check_abstract: [$block getName], abstract $abstract_lef, $tracks Metal5 tracks"

  # outline
  set outline_violations 0
  if {[$master getWidth] != $die_xh - $die_xl || [$master getHeight] != $die_yh - $die_yl} {
    incr outline_violations
    puts "  outline: the abstract is [microns [list [$master getWidth] [$master getHeight]]],\
      the layout [microns [list [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}]]]"
  }

  # Abstract shapes keep the spacing of their design-rule width, or of their own width when
  # they have none, against a minimum-width wire on a track.
  set abstract_blocked {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set abstract_shapes 0
  foreach box $boxes {
    if {[$box getTechLayer] ne $abstract_metal5} continue
    incr abstract_shapes
    set width [$box getDesignRuleWidth]
    if {$width <= 0} {
      set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    }
    set spacing [$abstract_metal5 findV55Spacing $width [expr {$die_xh - $die_xl}]]
    set box_clearance [expr {[$abstract_metal5 getWidth] / 2 + max($spacing, [$abstract_metal5 getSpacing])}]
    mark_tracks abstract_blocked [list [expr {$die_xl + [$box xMin]}] [expr {$die_yl + [$box yMin]}] \
      [expr {$die_xl + [$box xMax]}] [expr {$die_yl + [$box yMax]}]] $box_clearance abstract
  }

  # layout metal, with each partition's own DEF placed at its instances
  set partitions [dict create]
  foreach pair [setting CHECK_PARTITIONS ""] {
    lassign [split $pair =] master_name partition_def
    if {![file readable $partition_def]} {
      fail_to_run "cannot read the partition DEF $partition_def"
    }
    dict set partitions $master_name $partition_def
  }
  set layout_shapes [metal5_metal $block $metal5 [dict keys $partitions]]
  dict for {master_name partition_def} $partitions {
    set instances [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set inst
    }]
    if {![llength $instances]} {
      fail_to_run "no instance of the partition $master_name"
    }
    set partition_db [odb::dbDatabase_create]
    foreach lef $lefs {
      odb::read_lef $partition_db $lef
    }
    set partition_chip [odb::read_def [$partition_db getTech] $partition_def]
    if {$partition_chip eq "NULL"} {
      fail_to_run "cannot read the partition DEF $partition_def"
    }
    set partition_block [$partition_chip getBlock]
    set origin [$partition_block getDieArea]
    set inner [metal5_metal $partition_block [[$partition_db getTech] findLayer Metal5] {}]
    puts "check_abstract: partition $master_name, [llength $inner] Metal5 shapes, [llength $instances] instances"
    foreach inst $instances {
      foreach shape $inner {
        lassign $shape owner box
        lassign $box xl yl xh yh
        lappend layout_shapes [list "[$inst getName]/$owner" [place_box $inst [list \
          [expr {$xl - [$origin xMin]}] [expr {$yl - [$origin yMin]}] \
          [expr {$xh - [$origin xMin]}] [expr {$yh - [$origin yMin]}]]]]
      }
    }
  }
  set layout_blocked {}
  foreach shape $layout_shapes {
    lassign $shape owner box
    mark_tracks layout_blocked $box $clearance $owner
  }
  puts "check_abstract: [llength $layout_shapes] Metal5 shapes in the layout, $abstract_shapes in the abstract"

  # track by track
  set report_limit [setting CHECK_REPORT_LIMIT 20]
  set width [expr {$die_xh - $die_xl}]
  set reserved 0
  set reserved_free 0
  set reserved_open 0
  set other_free 0
  set other_open 0
  set closed_violations 0
  set exposed_violations 0
  for {set track 0} {$track < $tracks} {incr track} {
    set y [expr {$die_yl + $track * $pitch}]
    set is_reserved [expr {($y - $die_yl - $phase) % $pattern == 0}]
    set layout_merged [merge [expr {[dict exists $layout_blocked $track] ? [dict get $layout_blocked $track] : {}}]]
    set abstract_merged [merge [expr {[dict exists $abstract_blocked $track] ? [dict get $abstract_blocked $track] : {}}]]
    set free [open_stretches $layout_merged]
    set open [open_stretches $abstract_merged]
    set free_whole [expr {[llength $free] == 1 && [lindex $free 0] eq [list $die_xl $die_xh]}]
    set open_whole [expr {[llength $open] == 1 && [lindex $open 0] eq [list $die_xl $die_xh]}]
    if {$is_reserved} {
      incr reserved
      incr reserved_free $free_whole
      incr reserved_open $open_whole
      if {!$open_whole} {
        incr closed_violations
        if {$closed_violations <= $report_limit} {
          set first [lindex $abstract_merged 0]
          puts "  reserved_closed: track at y = [microns $y] closed in the abstract from x = [microns [lrange $first 0 1]]"
        }
      }
    } else {
      incr other_free $free_whole
      incr other_open $open_whole
    }

    # every open stretch of the abstract must be free of the layout's metal
    foreach stretch $open {
      lassign $stretch oxl oxh
      if {![dict exists $layout_blocked $track]} break
      foreach metal [dict get $layout_blocked $track] {
        lassign $metal mxl mxh owner
        if {$mxl < $oxh && $mxh > $oxl} {
          incr exposed_violations
          if {$exposed_violations <= $report_limit} {
            puts "  open_over_layout: track at y = [microns $y] open in the abstract over $owner at\
              x = [microns [list [expr {max($mxl, $oxl)}] [expr {min($mxh, $oxh)}]]]"
          }
        }
      }
    }
  }
  puts "check_abstract: $reserved reserved tracks: $reserved_free free in the layout and $reserved_open open\
    in the abstract over the whole outline"
  puts "check_abstract: [expr {$tracks - $reserved}] other tracks: $other_free free in the layout and\
    $other_open open in the abstract over the whole outline"
  puts "RULE outline $outline_violations"
  puts "RULE reserved_closed $closed_violations"
  puts "RULE open_over_layout $exposed_violations"
  set verdict [expr {$outline_violations || $closed_violations || $exposed_violations}]
} message]} {
  fail_to_run $message
}

if {$verdict} {
  puts "check_abstract: FAIL"
  exit 1
}
puts "check_abstract: PASS"
exit 0
