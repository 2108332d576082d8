# A partition's timing view for one corner, and its abstract, from its routed database
# One corner per session, so that the view carries that corner's own delays, from an SDC without
# the driving cell of the ports.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

# sign-off's extraction, read before the SDC so that the port budgets count from this corner's
# own reference
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Clock sinks and their mean latency from the clock pin, for the top's balance of its port
# registers against the hierarchy
set sinks [::clock_arrival::sinks core_clk]
set clocks [open $::env(VIEW_CLOCKS) w]
dict for {corner pins} $sinks {
  puts $clocks [format "core_clk %s %d %.4f" $::env(VIEW_CORNER) [dict size $pins] [::clock_arrival::mean $pins]]
}
close $clocks

# The top adds its own tree to the clock pin, so the view counts from the pin.
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -library_name $::env(VIEW_CELL) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
