# Clock arrivals through the hierarchy at one corner, flat on sign-off's parasitics, for the clock
# ECO of the top: the mean arrival, and each output port's register with its leaf and input slacks.
set corner $::env(ARRIVALS_CORNER)
foreach lib $::env(ARRIVALS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARRIVALS_BLOCK_NETLIST)
read_verilog $::env(ARRIVALS_TOP_NETLIST)
link_design vfe_top
read_spef $::env(ARRIVALS_TOP_SPEF)
foreach instance {u_branch0 u_branch1 u_branch2 u_branch3} {
  read_spef -path $instance $::env(ARRIVALS_BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]

proc ns {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc pins_on {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    lappend found [$pins next]
  }
  $pins finish
  return $found
}

proc driver_of {pin} {
  foreach other [pins_on [net_of $pin]] {
    if {[$other is_driver]} {
      return $other
    }
  }
  return ""
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# the register behind a pin, through buffers only
proc register_behind {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return ""
    }
    set inst [$driver instance]
    if {[get_pins -quiet [get_full_name $inst]/CLK] ne ""} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return ""
}

# What a register's output reaches through buffers: output ports, scan inputs and other loads
proc reached {inst} {
  set found {ports {} scan {} other 0}
  set queue [get_pins -quiet [get_full_name $inst]/Q]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach load [pins_on [net_of $pin]] {
      if {![$load is_load]} continue
      if {[$load is_top_level_port]} {
        dict lappend found ports [get_full_name $load]
        continue
      }
      set next [$load instance]
      if {[is_buffer $next]} {
        lappend queue {*}[get_pins -of_objects $next -filter "direction == output"]
      } elseif {[$load port_name] eq "SCD"} {
        dict lappend found scan [get_full_name $load]
      } else {
        dict incr found other
      }
    }
  }
  return $found
}

proc clock_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return ""
  }
  ns [lindex [dict get $times $clock] 1]
}

proc slack {pin side} {
  set value [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    return 1e3
  }
  format %.4f $value
}

set output [open $::env(ARRIVALS_OUT) w]
puts $output "# clock arrivals through the hierarchy at the corner $corner, written by eco1_top_arrivals.tcl"
foreach clock {core_clk ctrl_clk} {
  set mean [mean_clock_arrival $clock]
  set reference ""
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set reference [lindex [split $key ,] 1]
  }
  puts $output [list mean $corner $clock $mean $reference]
  puts "mean arrival of $clock at $corner: $mean ns, budgets from $reference"
}

# every output port and the register that drives it
proc port_entry {port output} {
  set pin [sta::get_port_pin_error port $port]
  set register [register_behind $pin]
  if {$register eq ""} {
    puts $output [list port [get_full_name $port] "" [slack $pin min] [slack $pin max]]
    return
  }
  set name [get_full_name $register]
  set clock_pin [get_pins $name/CLK]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  puts $output [list port [get_full_name $port] $name [slack $pin min] [slack $pin max]]
  if {[info exists ::seen($name)]} {
    return
  }
  set ::seen($name) 1
  set reach [reached $register]
  set pins {}
  foreach input {D SCD} {
    set data [get_pins -quiet $name/$input]
    if {$data eq ""} continue
    set from [register_behind $data]
    lappend pins $input [list [slack $data min] [slack $data max] [expr {$from eq "" ? "" : [get_full_name $from]}]]
  }
  set leaf [net_of $clock_pin]
  puts $output [list register $name $clock [clock_arrival $clock_pin $clock] [get_full_name $leaf] \
    [dict get $reach ports] [dict get $reach scan] [dict get $reach other] $pins]
}

foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} continue
  if {[catch {port_entry $port $output} message]} {
    puts "ERROR eco1_top_arrivals: [get_full_name $port]: $message"
    exit 1
  }
}
close $output
