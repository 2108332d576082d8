# ECO 1 timing at one corner: that corner's Liberty and the layout's SPEF from OpenROAD's extractor
# are read before the SDC, so that the port budgets take this corner's own reference register, as
# sign-off's one-corner sessions do. ECO1_STEPS names the repairs (design, setup, hold) and fill;
# without any, the session only reports.
foreach lib $::env(ECO1_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]
read_spef $::env(ECO1_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "$::env(ECO1_CORNER) corner, [file rootname [file tail $::env(ECO1_SDC)]]"
set steps [expr {[info exists ::env(ECO1_STEPS)] ? $::env(ECO1_STEPS) : {}}]
if {![llength $steps]} {
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  exit
}

# Only the ECO's own cells may change: every older cell is held, so that none is resized or moved.
set list [open [file rootname $::env(ECO1_INPUT_ODB)].cells]
set eco_cells {}
foreach name [split [string trim [read $list]] "\n"] {
  dict set eco_cells $name 1
}
close $list
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setDoNotTouch 1
    lappend held [list $inst [$inst getLocation]]
  }
}

set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental
if {"design" in $steps} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $steps} {
  # The route and OpenROAD's extraction after it took up to 70 ps of the repair's estimate of
  # the filter's gain paths, so the repair keeps 0.15 ns in hand.
  repair_timing -setup -setup_margin 0.15 -repair_tns 100
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
}

# The repair's own legalization can push a held neighbour aside by a site to make room for a
# buffer. Such a cell goes back to its place, and the buffer is legalized around it.
proc hold_cells {status} {
  global held
  foreach entry $held {
    [lindex $entry 0] setPlacementStatus $status
  }
}
set pushed 0
foreach entry $held {
  lassign $entry inst location
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr pushed
  }
}
puts "Held cells put back in place: $pushed"
hold_cells LOCKED
detailed_placement
hold_cells PLACED

# Every net at a cell that the repair added, resized or moved, and every net whose wires it took
# off, is routed again.
set touched [dict create]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Repair at the $::env(ECO1_CORNER) corner: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
if {[dict size $touched]} {
  hold_cells LOCKED
  if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 30 -verbose 0
  if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
  hold_cells PLACED
  check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
}

if {"fill" in $steps} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

foreach entry $held {
  [lindex $entry 0] setDoNotTouch 0
}
set list [open [file rootname $::env(ECO1_OUTPUT_ODB)].cells w]
foreach name [list {*}[dict keys $eco_cells] {*}$added] {
  puts $list $name
}
close $list
write_db $::env(ECO1_OUTPUT_ODB)
write_def [file rootname $::env(ECO1_OUTPUT_ODB)].def
