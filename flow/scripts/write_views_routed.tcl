# A partition's timing view for one corner, and its abstract, from its routed database.
# One corner per session, so that the view carries that corner's own delays, on extracted wires
# and the built tree, from an SDC without the driving cell of the ports. The wires are extracted as
# sign-off extracts them at that corner.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
extract_corners [file dirname $::env(VIEW_LIB)] $::env(VIEW_CORNER)

# The top adds its own tree to the clock pin, so the view counts from the pin.
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -library_name $::env(VIEW_CELL) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
