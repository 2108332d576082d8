# Port figures of a level at one corner, from its netlist and parasitics or from its timing model,
# under the same plain constraints: each clock ideal at its port, every other port at 0 ns from each
# clock, no uncertainty, and no path between the clocks. The mode's SDC gives the clocks, the derates
# and the case analysis at the head of a line.
# Run as: sta -no_init -no_splash -exit scripts/handoff_timing.tcl
# Writes HANDOFF_FIGURES: one line a port and kind (input_setup, input_hold, output_max, output_min).

proc fail_to_run {message} {
  puts "ERROR handoff_timing: $message"
  exit 2
}

if {[catch {
  foreach name {HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_TOP HANDOFF_FIGURES HANDOFF_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail_to_run "$name is not set"
    }
  }
  foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST)] {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
  }

  # clocks and derates of the mode's own SDC
  set periods {}
  set constant {}
  set sdc [open $::env(HANDOFF_SDC)]
  foreach line [split [read $sdc] "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) (.*)$} $line -> clock period ports]} {
      create_clock -name $clock -period $period [subst $ports]
      dict set periods $clock $period
    } elseif {[string match "set_timing_derate *" $line] && ![info exists ::env(HANDOFF_NO_DERATES)]} {
      eval $line
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports (\w+)\]$} $line -> port]} {
      eval $line
      lappend constant $port
    }
  }
  close $sdc
  if {![dict size $periods]} {
    fail_to_run "no clock in $::env(HANDOFF_SDC)"
  }
  set_propagated_clock [all_clocks]
  set clocks [dict keys $periods]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }

  set clock_ports [lmap clock $clocks {get_full_name [lindex [get_property [get_clocks $clock] sources] 0]}]
  # ports held by case analysis have no paths in the mode
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in [concat $clock_ports $constant]} continue
    set port
  }]
  set outputs [all_outputs]
  set pattern [expr {[info exists ::env(HANDOFF_PORTS)] ? $::env(HANDOFF_PORTS) : "*"}]
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set_output_delay 0 -clock $clock {*}$add $outputs
    set add -add_delay
  }
  set_load [expr {[info exists ::env(HANDOFF_LOAD)] ? $::env(HANDOFF_LOAD) : 0.02}] $outputs

  # figure = the period less the setup slack, the hold slack itself, or its negative
  set figures [open $::env(HANDOFF_FIGURES) w]
  proc worst {direction port delay} {
    set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      return {}
    }
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} {
      return {}
    }
    return [list [get_name $clock] [get_property $path slack]]
  }
  foreach port $inputs {
    set name [get_full_name $port]
    if {![string match $pattern $name]} continue
    set setup [worst from $port max]
    if {[llength $setup]} {
      lassign $setup clock slack
      puts $figures "$name input_setup $clock [format %.4f [expr {[dict get $periods $clock] - $slack}]]"
    }
    set hold [worst from $port min]
    if {[llength $hold]} {
      lassign $hold clock slack
      puts $figures "$name input_hold $clock [format %.4f [expr {-$slack}]]"
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    if {![string match $pattern $name]} continue
    set late [worst to $port max]
    if {[llength $late]} {
      lassign $late clock slack
      puts $figures "$name output_max $clock [format %.4f [expr {[dict get $periods $clock] - $slack}]]"
    }
    set early [worst to $port min]
    if {[llength $early]} {
      lassign $early clock slack
      puts $figures "$name output_min $clock [format %.4f $slack]"
    }
  }
  close $figures
  puts "handoff_timing: figures of [llength $inputs] inputs and [llength $outputs] outputs in $::env(HANDOFF_FIGURES)"
} message]} {
  puts $::errorInfo
  fail_to_run $message
}
