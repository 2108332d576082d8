# ECO pass on a routed level, one mode and corner a session

# The design rules are repaired with both corners loaded (ECO_CORNER both), as in the flow's own
# stages: with the slow corner alone, the repair buffered about 4,900 of the top's nets for sharper
# edges into the partitions, which no limit asks for.
set corners [expr {$::env(ECO_CORNER) eq "both" ? {slow fast} : $::env(ECO_CORNER)}]
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Sign-off's extraction is read before the SDC, so that the port budgets take this corner's own
# reference register, as sign-off's sessions do.
foreach corner $corners {
  set spef $::env(ECO_PARASITICS)/[dict get $spef_names $corner].spef
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC_TCL)]} {
  set ::env(CORNERS) [expr {[llength $corners] > 1 ? $corners : {}}]
  source $::env(LAYER_RC_TCL)
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5

set label "[join $corners " and "] corner, [file rootname [file tail $::env(ECO_SDC)]]"
puts "== $label, before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Repair
set steps $::env(ECO_STEPS)
remove_fillers
global_route -start_incremental
if {"design" in $steps} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -hold_missed_only
}

# Every cell that stood before is locked around the legalization, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets at new, resized or moved cells, and nets whose wires the repair took off, are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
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
global_route -end_incremental
puts "ECO $label: $changed cells added or changed, [dict size $touched] nets to route again"

if {[dict size $touched]} {
  if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 30 -verbose 0
  if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT_ODB)
write_def [file rootname $::env(ECO_OUTPUT_ODB)].def
puts "ECO CHANGED $changed"
