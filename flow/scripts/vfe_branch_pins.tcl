# Branch pins, all on the outer (top) edge in three groups: the down-converter stream at the west
# end, clock, reset, register bus and scan in the middle, time-base controls and the outputs to
# the top's time base and combiner at the east end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set pin_layer Metal4
set track 0.48
set pin_pitch [expr {5 * $track}]
set end_margin 24.0

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

proc place_group {names x_start pitch layer y} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set west [ports_of {in_valid in_i[*] in_q[*]}]
set middle [concat [ports_of {core_clk core_rst_n}] [ports_of {rb_*}] [ports_of {scan_en scan_in[*] scan_out[*]}]]
set east [concat [ports_of {tb_*}] [ports_of {buf_*}] [ports_of {out_*}] [ports_of {peak_* locked}]]

# A port that no group names would be left where the placer puts it, so the flow stops on it.
set grouped [concat $west $middle $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $grouped [$bterm getName]] < 0} {
    error "pin [$bterm getName] belongs to no pin group"
  }
}

set middle_span [expr {([llength $middle] - 1) * $pin_pitch}]
set east_span [expr {([llength $east] - 1) * $pin_pitch}]
set middle_start [expr {round(($die_width - $middle_span) / 2.0 / $track) * $track}]
set east_start [expr {round(($die_width - $end_margin - $east_span) / $track) * $track}]

place_group $west $end_margin $pin_pitch $pin_layer $die_top
place_group $middle $middle_start $pin_pitch $pin_layer $die_top
place_group $east $east_start $pin_pitch $pin_layer $die_top
