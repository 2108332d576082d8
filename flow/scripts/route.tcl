# Before global routing: the level's wire parasitics, padding for the repairs' legalization, the
# level's routing layers and their capacity, the clock nets above the leaf level on Metal4 and
# Metal5, and at the top the antenna diodes at the partitions' edges
if {[info exists ::env(LAYER_RC_TCL)]} {
  source $::env(LAYER_RC_TCL)
}
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(PROJECT_ROOT)/flow/scripts/route_clock.tcl
if {[info exists ::env(PARTITION_ANTENNAS_TCL)]} {
  source $::env(PARTITION_ANTENNAS_TCL)
}
