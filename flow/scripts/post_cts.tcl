# After the tree: the port budgets against the tree's mean arrival, then setup and hold repair at
# both corners and legalization with the padding in place.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_RC_TCL)]} {
  source $::env(LAYER_RC_TCL)
}
estimate_parasitics -placement

# Port buffers
# Every port but the clocks gets a buffer of its own next to its pin where it still meets logic
# or a partition pin directly. The scan chains are stitched after the placement's port buffering,
# so a scan port can meet a flop directly. The port keeps its net, whose name is the port's in the
# netlist, and the cells move to a new one.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set buffer_master [$db findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $::env(CLOCK_PORTS)} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {\W} $name _]"]
  set inner_net [odb::dbNet_create $block "port_inner_[regsub -all {\W} $name _]"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Port buffer on $name"
}
global_connect
detailed_placement
estimate_parasitics -placement

if {[info exists ::env(PARTITION_CLOCK_DELAY_TCL)]} {
  source $::env(PARTITION_CLOCK_DELAY_TCL)
}
if {[info exists ::env(PORT_CLOCK_TCL)]} {
  source $::env(PORT_CLOCK_TCL)
}

# tree figures before repair
report_clock_skew
report_clock_latency

# scan_en tree held through the repair
# With scan_en held at 0 no timed path runs through its tree of buffers and inverters, and setup
# repair still took out and put back about 300 of its cells at the top and 180 in the partition.
# The tree's nets and cells are held while timing is repaired; its slew and load stay with the
# electrical repairs before and after.
set scan_tree {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "scan_en" && [$bterm getNet] ne "NULL"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  $net setDoNotTouch 1
  lappend scan_tree $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" :
      [string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : ""}]
    if {![$iterm isInputSignal] || $output eq ""} continue
    $inst setDoNotTouch 1
    lappend scan_tree $inst
    lappend queue [[$inst findITerm $output] getNet]
  }
}
puts "scan_en tree held: [llength $scan_tree] nets and buffers"

repair_timing_helper
foreach object $scan_tree {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== after repair"
report_wns -max
report_tns -max
report_worst_slack -min
report_clock_skew
