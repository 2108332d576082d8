# ECO on a routed level: timing and electrical repair against extracted parasitics, then a
# detailed route of the touched nets. The routed database is read as the finish stage left it, one
# pass a mode, and the last pass writes that stage's input (6_1_fill) in a folder of its own, so
# that the flow's final report and GDS steps run on it unchanged.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC_TCL)]} {
  set ::env(CORNERS) {slow fast}
  source $::env(LAYER_RC_TCL)
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5

# Parasitics as sign-off extracts them
source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
set eco_dir [file dirname $::env(ECO_OUTPUT_ODB)]
extract_corners $eco_dir {slow fast}

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the ECO"

# ECO_STEPS names the repairs of this pass: the functional mode takes all three, and the shift
# mode, in a pass of its own with its own SDC, takes hold alone. A reroute can lengthen a net past
# a limit again, so the pass repeats, up to three rounds, until the extracted layout is clean.
set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : {design setup hold}}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
proc eco_clean {steps} {
  set misses 0
  if {"design" in $steps} {
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    incr misses [sta::max_fanout_violation_count]
  }
  if {"setup" in $steps && [sta::worst_slack -max] < 0} {
    incr misses
  }
  if {"hold" in $steps && [sta::worst_slack -min] < 0} {
    incr misses
  }
  return [expr {$misses == 0}]
}

for {set eco_round 1} {$eco_round <= 3} {incr eco_round} {
  # Cells before the ECO, to find what it adds, resizes or moves
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair
  # Fill cells leave so that new and resized cells can be legalized, and every cell that stood
  # before is locked, so that only those move.
  remove_fillers
  global_route -start_incremental
  if {"design" in $steps} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {"setup" in $steps} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  }
  if {"hold" in $steps} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations {*}$hold_options
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before [$inst getName]] master
      if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net at a new, resized or moved cell is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  puts "ECO round $eco_round: $added cells added, [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Detailed route of the touched nets, with the level's own hooks around it
  if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 30 -verbose 0
  if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  extract_corners $eco_dir {slow fast}
  report_state "after ECO round $eco_round"
  if {[eco_clean $steps]} break
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners $eco_dir {slow fast}
report_state "after the ECO"
write_db $::env(ECO_OUTPUT_ODB)
