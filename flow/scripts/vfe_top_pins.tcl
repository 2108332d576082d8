# Top pins by side: the down-converter streams on the west edge beside the edge strip that carries
# them (dc0 and dc1 north, dc2 and dc3 south, in branch order from the north), the equalizer ports
# on the east edge with core_clk in the middle, configuration, status and the control clock on
# the north edge over the east strip, and each partition's scan ports over its own scan pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set horizontal Metal3
set vertical Metal4
set side_pitch 1.26
set edge_pitch 2.4

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# pins along x on the north or south edge, or along y on the west or east edge
proc place_row {names start pitch layer side} {
  upvar 1 die_width die_width die_height die_height
  set at $start
  foreach name $names {
    switch $side {
      north { set location [list $at $die_height] }
      south { set location [list $at 0.0] }
      west { set location [list 0.0 $at] }
      east { set location [list $die_width $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

proc bbox_of {name} {
  upvar 1 block block dbu dbu
  set box [[$block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign [bbox_of u_branch0] west_x0 north_y0 west_x1 north_y1
lassign [bbox_of u_branch1] east_x0 - east_x1 -
lassign [bbox_of u_branch2] - south_y0 - south_y1

# west: streams in branch order, north to south, beside the edge strips
set north_streams [concat [lreverse [ports_of {dc0_*}]] [lreverse [ports_of {dc1_*}]]]
set south_streams [concat [lreverse [ports_of {dc2_*}]] [lreverse [ports_of {dc3_*}]]]
set north_span [expr {[llength $north_streams] * $side_pitch}]
place_row [lreverse $north_streams] [expr {$die_height - 6.0 - $north_span}] $side_pitch $horizontal west
place_row [lreverse $south_streams] 6.0 $side_pitch $horizontal west

# east: receiver 0 in the north half, receiver 1 in the south half, core clock and reset between
set middle [expr {$die_height / 2.0}]
set eq0 [ports_of {eq0_*}]
set eq1 [ports_of {eq1_*}]
place_row $eq0 [expr {$middle + 60.0}] $side_pitch $horizontal east
place_row $eq1 [expr {$middle - 60.0 - [llength $eq1] * $side_pitch}] $side_pitch $horizontal east
place_row {core_rst_n} [expr {$middle + 10.0 * $side_pitch}] $side_pitch $horizontal east

# The chip's clock reaches the block on Metal5, as every clock net above the leaf level does, at
# the middle of a band between two reserved Metal5 tracks (1.68 um pattern from the die origin).
set clock_y [expr {1.68 * (int($middle / 1.68) - 0.5)}]
place_pin -pin_name core_clk -layer Metal5 -location [list $die_width $clock_y] -force_to_die_boundary

# north: the links and the control clock over the east strip
set links [concat {ctrl_clk ctrl_rst_n} [ports_of {cfg_*}] [ports_of {sts_*}]]
place_row $links [expr {$east_x1 + 40.0}] $edge_pitch $vertical north

# scan: each partition's chains over its middle, the top's own over the east strip
set chains [llength [get_ports {scan_in[*]}]]
set per_branch [expr {($chains - 8) / 4}]
foreach branch {0 1 2 3} side {north north south south} {
  set names {}
  for {set i [expr {$branch * $per_branch}]} {$i < ($branch + 1) * $per_branch} {incr i} {
    lappend names "scan_in\[$i\]" "scan_out\[$i\]"
  }
  set pins_x {}
  foreach iterm [[$block findInst u_branch$branch] getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set start [expr {round(($centre - [llength $names] * $edge_pitch / 2.0) / 0.48) * 0.48}]
  place_row $names $start $edge_pitch $vertical $side
}
set names {scan_en test_mode}
for {set i [expr {4 * $per_branch}]} {$i < $chains} {incr i} {
  lappend names "scan_in\[$i\]" "scan_out\[$i\]"
}
place_row $names [expr {$east_x1 + 40.0 + ([llength $links] + 4) * $edge_pitch}] $edge_pitch $vertical north
