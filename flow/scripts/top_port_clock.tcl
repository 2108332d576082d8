# Equalizer port registers against the hierarchy's mean clock arrival, after the tree
set block [ord::get_db_block]

proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean arrival through the hierarchy
# The top's own registers come from the tree, each partition's flops at its clock pin's arrival
# plus the mean latency that its views give from the pin.
set sinks [::clock_arrival::sinks core_clk]
set corners [dict keys $sinks]
foreach corner $corners {
  set source [open $::env(PARTITION_CLOCKS)_$corner.txt]
  lassign [string trim [read $source]] - - count latency
  close $source
  set sum [tcl::mathop::+ {*}[dict values [dict get $sinks $corner]]]
  set total [dict size [dict get $sinks $corner]]
  set top_mean($corner) [expr {$sum / $total}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/core_clk]
    set sum [expr {$sum + $count * ([clock_arrival_at $pin $corner] + $latency)}]
    incr total $count
  }
  set hierarchy_mean($corner) [expr {$sum / $total}]
  puts [format "Mean arrival of core_clk at %s: top %.3f ns, hierarchy %.3f ns over %d registers" \
    $corner $top_mean($corner) $hierarchy_mean($corner) $total]
}

# The register behind an output port, through buffers only
proc register_behind {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      return $driver
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Loads that a register's output reaches through buffers, other than ports and scan inputs
proc other_loads {register} {
  set other 0
  set queue [list [[$register findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
        incr other
      }
    }
  }
  return $other
}

# Registers to move
# The chip counts the port budgets from the mean arrival over every register of the hierarchy,
# which comes later than the top's own mean. Registers that drive an equalizer output, and nothing
# else but scan inputs, would launch early enough to miss hold at the chip (flat-hold-1).
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^eq[0-9]_} [$bterm getName]]} continue
  set register [register_behind [$bterm getNet]]
  if {$register eq "" || [other_loads $register]} continue
  if {[info exists seen([$register getName])]} continue
  set seen([$register getName]) 1
  dict lappend groups [[[$register findITerm CLK] getNet] getName] [$register getName]
}
puts "Equalizer port registers: [llength [concat {*}[dict values $groups]]] on [dict size $groups] leaves"

proc clock_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Leaf delay cells
# A delay cell alone on eight clock pins leaves their slew above the limit, so a buffer drives
# the registers. Of the pairs that keep the slew at the slow corner within 0.2 ns (0.15 ns at the
# typical corner), the one whose added delay comes nearest the gap at both corners is taken. The
# cells' delay rises about 2.4 times from the fast to the slow corner and the gap about 1.9 times,
# so no pair closes both exactly. Leaves within 0.05 ns of the mean at the fast corner stay.
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set driver_cells {sg13g2_buf_2 sg13g2_buf_4}
set slew_limit 0.2
set tolerance 0.05
set balanced 0
dict for {leaf names} $groups {
  set pins [lmap name $names { get_pins $name/CLK }]
  set gap {}
  set base {}
  foreach corner $corners {
    set arrival [mean_of [lmap pin $pins { clock_arrival_at $pin $corner }]]
    dict set gap $corner [expr {$hierarchy_mean($corner) - $arrival}]
    dict set base $corner $arrival
  }
  if {[dict get $gap fast] <= $tolerance} {
    puts [format "Leaf %s: %d registers, %.3f ns before the mean at fast, left" $leaf [llength $names] [dict get $gap fast]]
    continue
  }
  set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
    -buffer_name port_clock_delay -net_name port_clock_delay]
  set driver [insert_buffer -buffer_cell [lindex $driver_cells 0] -load_pins $pins \
    -buffer_name port_clock_driver -net_name port_clock_driver]
  set best ""
  foreach first $delay_cells {
    foreach second $driver_cells {
      replace_cell $delay $first
      replace_cell $driver $second
      estimate_parasitics -placement
      set slew [clock_slew $pins slow]
      set error 0.0
      set added {}
      foreach corner $corners {
        set late [expr {[mean_of [lmap pin $pins { clock_arrival_at $pin $corner }]] - [dict get $base $corner]}]
        dict set added $corner $late
        set error [expr {$error + abs($late - [dict get $gap $corner]) / [dict get $gap $corner]}]
      }
      # pairs over the slew limit rank after every other
      if {$slew > $slew_limit} {
        set error [expr {$error + 100}]
      }
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list [list $first $second] $error $added $slew]
      }
    }
  }
  lassign $best cells error added slew
  replace_cell $delay [lindex $cells 0]
  replace_cell $driver [lindex $cells 1]
  incr balanced
  puts [format "Leaf %s: %d registers, gap %.3f / %.3f ns (slow / fast), %s and %s add %.3f / %.3f ns, slew %.3f ns" \
    $leaf [llength $names] [dict get $gap slow] [dict get $gap fast] {*}$cells \
    [dict get $added slow] [dict get $added fast] $slew]
}
puts "Equalizer port registers: $balanced leaves balanced"
detailed_placement
estimate_parasitics -placement
