# Shift-mode hold on the built tree: the chains' links, and scan_en against the scan clock
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  set ::env(CORNERS) {slow fast}
  source $::env(LAYER_RC)
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
estimate_parasitics -placement

puts "== shift mode before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== shift mode after repair: [expr {[llength [$block getInsts]] - $before}] cells added"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(REPAIRED_ODB)
