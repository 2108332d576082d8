# Timing of a routed level on given parasitics, one variant of the flow's or sign-off's session at a
# time: GAP_CORNERS (slow fast, or one of them), GAP_SPEF_<corner>, GAP_SDC, and the layout as a
# database (GAP_ODB) or as DEF with its LEFs (GAP_DEF, GAP_LEFS). FLOW_SCAN_EN_FREE in the
# environment frees scan_en as the flow does.
set corners $::env(GAP_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs $::env(GAP_LIBS_$corner)
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
if {[info exists ::env(GAP_ODB)]} {
  read_db $::env(GAP_ODB)
} else {
  foreach lef $::env(GAP_LEFS) {
    read_lef $lef
  }
  read_def $::env(GAP_DEF)
}
# GAP_SPEF_FIRST reads the parasitics ahead of the constraints, as sign-off does, so that the
# reference registers of the port budgets are picked on the extracted clock tree.
proc read_parasitics {corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $::env(GAP_SPEF_$corner)
    } else {
      read_spef $::env(GAP_SPEF_$corner)
    }
  }
}
set spef_first [info exists ::env(GAP_SPEF_FIRST)]
if {$spef_first} {
  read_parasitics $corners
}
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {!$spef_first} {
  read_parasitics $corners
}

puts "== $::env(GAP_LABEL)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  puts "-- $corner"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end {*}$corner_args
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end {*}$corner_args
}
if {[info exists ::env(GAP_PATHS)]} {
  foreach {kind from to} $::env(GAP_PATHS) {
    foreach corner $corners {
      set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      puts "-- $kind path at $corner: $from to $to"
      report_checks -path_delay $kind -from $from -to $to -format full_clock_expanded -fields {slew cap} -digits 4 {*}$corner_args
    }
  }
}
