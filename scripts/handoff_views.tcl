# Hand-off views of a level at one corner, from its final database: the timing model, the extracted
# parasitics, the insertion delay to the port registers and, with HANDOFF_NETLIST and HANDOFF_LEF,
# the netlist and the abstract as the writer makes it. One corner per session, so that the model
# carries that corner's own delays.
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_WORK)
file mkdir $folder

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1

# the writer's own timing settings, from the make include
if {[info exists ::env(HANDOFF_SETTINGS)]} {
  eval $::env(HANDOFF_SETTINGS)
}

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
extract_corners $folder $corner

# insertion delay to the port registers, as the port budgets count it
set figures [open $folder/clocks.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $figures "$name [format %.3f [mean_clock_arrival $name]]"
}
close $figures

# The netlist leaves out fill and decap cells, which have no signal pins, and keeps the antenna
# diodes, which the extracted parasitics connect.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
}

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# The chip adds its own tree to the clock ports, so the model counts from the port.
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -library_name $::env(HANDOFF_CELL) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_LIB)
