# Before global routing: the top's wire parasitics, padding for the repairs' legalization, the
# routing layers and their adjustments, the clock nets above the leaf level on Metal4 and Metal5,
# and the antenna diodes at the partitions' edges
source $::env(PROJECT_ROOT)/flow/scripts/top_layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl

# The edge strips are about 80 um high and carry every signal between the west edge, the
# partitions and the east strip along them. On Metal2 to Metal5 at the partitions' adjustments,
# their horizontal capacity overflowed by 26,500 tracks. The top takes Metal1 for signals too and
# holds back capacity only on Metal2, where the cells' pins are reached, so that global routing
# counts the tracks that are really free. The strips hold cells at 60% density, which leaves
# detailed routing its room.
set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal1 0.0
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

source $::env(PROJECT_ROOT)/flow/scripts/top_route_clock.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_antennas.tcl
