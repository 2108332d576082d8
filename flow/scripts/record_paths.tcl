# The ten worst setup paths at the slow corner and hold paths at the fast corner of a routed level,
# in the functional mode, on parasitics extracted as sign-off extracts them
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
extract_corners $::env(RECORD_DIR) {slow fast}

set path_options {-group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded
  -fields {input_pin fanout cap slew} -digits 3}
puts "== setup, slow corner"
report_checks -path_delay max -corner slow {*}$path_options
puts "== hold, fast corner"
report_checks -path_delay min -corner fast {*}$path_options
puts "== worst slack"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
