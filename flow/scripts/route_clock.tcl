# Clock nets above the leaf level get Metal4 and Metal5 by name. The walk starts at each of the
# level's clock ports and passes every cell with one signal input and one signal output in its LEF
# (buffers, inverters, delay cells) and clock gates on their CLK pin. Antenna diodes are no load.
# A net is a leaf, and keeps the signal layers, only when a sink (a register, latch, SRAM or
# partition clock pin) hangs on it.
proc clock_role {master pin} {
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return none
  }
  if {[$master isBlock]} {
    return sink
  }
  if {[string match sg13g2_*lgcp_* [$master getName]]} {
    return [expr {$pin eq "CLK" ? "through" : "sink"}]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return sink }
    }
  }
  expr {$inputs == 1 && $outputs == 1 ? "through" : "sink"}
}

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
    switch [clock_role [$inst getMaster] [[$iterm getMTerm] getName]] {
      none continue
      sink {
        set leaf 1
        continue
      }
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
