# Clock nets above the leaf level, from each of the level's clock ports through the tree's buffers,
# inverters and clock gates, get Metal4 and Metal5 by name. A net with any other load (a register,
# an SRAM or a partition clock pin) is a leaf net and keeps the signal layers. Antenna diodes on a
# clock net are no load.
set block [ord::get_db_block]
set queue {}
foreach port $::env(CLOCK_PORTS) {
  lappend queue [[$block findBTerm $port] getNet]
}
set upper_nets {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {!([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK"))} {
      set leaf 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  lappend queue {*}$next
  if {!$leaf} {
    lappend upper_nets [$net getName]
  }
}
set_net_routing -layers Metal4-Metal5 [get_nets $upper_nets]
puts "Clock nets above the leaf level on Metal4-Metal5: [llength $upper_nets]"
