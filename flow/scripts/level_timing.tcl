# A level's timing at one corner and mode as sign-off times it, in OpenROAD
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# The parasitics come first, so that the port budgets' reference register is picked on them.
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set tag "TIMING $::env(TIMING_CORNER) $::env(TIMING_MODE)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "$tag reference [lindex [split $key ,] 0] [lindex [split $key ,] 1]"
}
puts "$tag setup [format %.4f [worst_slack -max]] [format %.4f [total_negative_slack -max]]"
puts "$tag hold [format %.4f [worst_slack -min]] [format %.4f [total_negative_slack -min]]"
# The fanout count crashes this timer, so fanout is judged in the repair sessions and at sign-off.
puts "$tag design [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators
