# Setup repair of a placed level before the clock tree, then legalization with the padding.
# Hold waits for the tree, since ideal clocks say nothing about it.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
  set ::env(CORNERS) {slow fast}
  source $::env(LAYER_RC)
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_wns -max
report_tns -max
write_db $::env(REPAIRED_ODB)
