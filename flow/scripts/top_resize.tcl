# Before the placement's repair: the top's wire parasitics and the padding
source $::env(PROJECT_ROOT)/flow/scripts/top_layer_rc.tcl
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
