# Wire parasitics of the top, fitted to its sign-off extraction
# The kit's flow settings give Metal1 no capacitance and a via a tenth of the extracted resistance.
# The top routes signals on Metal1 as well, so its long strip nets were timed about 3 ns better in
# the flow than extracted, and were left unbuffered. These figures are a least-squares fit of 13,139
# routed nets of route-top-3 against the typical extraction (scripts/fit_layer_rc.py). The
# extraction scales capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
set layer_fit {
  Metal1 0.1495 0.6883
  Metal2 0.1979 0.4408
  Metal3 0.2026 0.4414
  Metal4 0.1642 0.4401
  Metal5 0.1449 0.4402
}
set via_fit {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_scale {slow 1.12 fast 0.88}

# Units: kohm and pF per um, kohm a cut. A session of one corner names it in ECO_CORNER.
set rc_corners {}
if {[info exists ::env(CORNERS)]} {
  set rc_corners $::env(CORNERS)
}
set one_corner slow
if {[info exists ::env(ECO_CORNER)]} {
  set one_corner $::env(ECO_CORNER)
}
foreach corner [expr {[llength $rc_corners] ? $rc_corners : $one_corner}] {
  set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]
  set corner_args [expr {[llength $rc_corners] ? [list -corner $corner] : {}}]
  foreach {layer cap res} $layer_fit {
    set_layer_rc -layer $layer -resistance [expr {$res * 1e-3}] -capacitance [expr {$cap * $scale * 1e-3}] {*}$corner_args
  }
  foreach {via res} $via_fit {
    set_layer_rc -via $via -resistance [expr {$res * 1e-3}] {*}$corner_args
  }
  # placement estimate: signals mostly on Metal2 and Metal3, clock nets on Metal4 and Metal5
  set_wire_rc -signal -resistance 0.441e-3 -capacitance [expr {0.200 * $scale * 1e-3}] {*}$corner_args
  set_wire_rc -clock -resistance 0.440e-3 -capacitance [expr {0.155 * $scale * 1e-3}] {*}$corner_args
}
