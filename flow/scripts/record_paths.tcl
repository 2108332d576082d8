# The ten worst setup paths at the slow corner, or hold paths at the fast corner, of a routed level in
# the functional mode, on parasitics extracted as sign-off extracts them
foreach lib $::env(RECORD_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner a session, on the ECO stage's final extraction, read before the SDC, as sign-off
# times a corner. The SDC's port delays count from the registers' mean clock arrival, which it
# measures as it is read, so that arrival must already see the extracted wires.
set corner $::env(RECORD_CORNER)
read_spef $::env(RECORD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

set check [dict get {slow {setup max} fast {hold min}} $corner]
puts "== [lindex $check 0], $corner corner"
report_checks -path_delay [lindex $check 1] -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 3
puts "== worst slack, $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
