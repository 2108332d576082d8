# Slack of a stage from its database, at both corners, with the level's functional constraints as
# sign-off reads them (scan_en held at 0) and the tree's own arrivals once it stands. Wires are
# estimated from the placement with the level's parasitics, so stages and trials compare alike.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(STAGE_ODB)
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  set ::env(CORNERS) {slow fast}
  source $::env(LAYER_RC)
}
estimate_parasitics -placement

puts "== $::env(STAGE_ODB)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
