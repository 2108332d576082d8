# Clock ECO of the routed top: the output-port registers of core_clk on early leaves are clocked at
# the mean arrival through the hierarchy, which the port budgets count from in the flat netlist.

# The typical corner serves the clock-pin slew limit alone.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(CORNERS) {slow typ fast}
source $::env(LAYER_RC_TCL)
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5

# Arrivals through the hierarchy
# One file a corner from the flat sessions: the mean arrival of each clock, and each output port's
# register with its clock, arrival, leaf net, what its output reaches and the slack at its inputs.
foreach corner {slow fast} {
  set source [open $::env(ECO1_ARRIVALS_[string toupper $corner])]
  foreach line [split [read $source] "\n"] {
    switch -- [lindex $line 0] {
      mean {
        lassign $line - - clock time reference
        set mean($corner,$clock) $time
        puts "mean arrival of $clock at $corner through the hierarchy: [format %.3f $time] ns, budgets from $reference"
      }
      register {
        lassign $line - name clock time leaf ports scan other inputs
        set register($corner,$name) [dict create clock $clock arrival $time leaf $leaf ports $ports \
          scan $scan other $other inputs $inputs]
      }
    }
  }
  close $source
}

# Registers to move: on core_clk, driving output ports and nothing else but scan inputs, and
# earlier than the mean by more than the tolerance at the fast corner, where hold binds
set tolerance 0.05
set groups [dict create]
foreach key [lsort [array names register fast,*]] {
  set name [string range $key 5 end]
  set entry $register($key)
  if {[dict get $entry clock] ne "core_clk" || ![llength [dict get $entry ports]] || [dict get $entry other]} continue
  set early [expr {$mean(fast,core_clk) - [dict get $entry arrival]}]
  if {$early <= $tolerance} continue
  dict lappend groups [dict get $entry leaf] $name
}
puts "registers to move: [llength [concat {*}[dict values $groups]]] on [dict size $groups] leaves"

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of core_clk at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Fill cells leave so that the new cells can be legalized, and every cell that stood before is
# locked around the legalization, so that only the new ones move.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement

proc clock_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes typ -digits 4 $pin]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Leaf delay cells
# Each leaf's registers get two cells before their clock pins, a delay cell or buffer and a buffer
# that drives the registers: a delay cell alone on eight clock pins leaves their slew above the
# typical corner's limit of 0.15 ns. Of the pairs that keep the slew within it on placement
# estimates, the one whose added delay comes nearest the gap to the mean at both corners is taken.
# The cells' delay rises about 2.4 times from the fast to the slow corner and the gap about 1.9
# times, so no pair closes both exactly.
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set driver_cells {sg13g2_buf_2 sg13g2_buf_4}
set slew_limit 0.15
set shift [dict create]
dict for {leaf names} $groups {
  set pins [lmap name $names { get_pins $name/CLK }]
  set gap {}
  set base {}
  foreach corner {slow fast} {
    lappend gap $corner [expr {$mean($corner,core_clk) - [mean_of [lmap name $names {
      dict get $register($corner,$name) arrival }]]}]
    lappend base $corner [mean_of [lmap pin $pins { arrival $pin $corner }]]
  }
  set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
    -buffer_name eco1_clock -net_name eco1_clock]
  set driver [insert_buffer -buffer_cell [lindex $driver_cells 0] -load_pins $pins \
    -buffer_name eco1_clock -net_name eco1_clock]
  set best ""
  foreach first $delay_cells {
    foreach second $driver_cells {
      replace_cell $delay $first
      replace_cell $driver $second
      estimate_parasitics -placement
      set slew [clock_slew $pins]
      set error 0
      set added {}
      foreach corner {slow fast} {
        set late [expr {[mean_of [lmap pin $pins { arrival $pin $corner }]] - [dict get $base $corner]}]
        lappend added $corner $late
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
  puts [format "leaf %s: %d registers, gap %.3f / %.3f ns (slow / fast), %s and %s add %.3f / %.3f ns, slew %.3f ns" \
    $leaf [llength $names] [dict get $gap slow] [dict get $gap fast] {*}$cells \
    [dict get $added slow] [dict get $added fast] $slew]
  if {$slew > $slew_limit} {
    puts "WARNING: no pair keeps the clock slew of $leaf within $slew_limit ns"
  }
  foreach name $names {
    dict set shift $name [dict get $added fast]
  }
}
estimate_parasitics -placement

# Hold at the moved registers' inputs
# A later clock takes hold slack from every input whose launching register stays. Where the slack
# of the flat session, less that difference, falls below the margin, the input gets a delay cell.
set margin $::env(HOLD_SLACK_MARGIN)
set hold_cell sg13g2_dlygate4sd1_1
set padded 0
dict for {name moved} $shift {
  dict for {input figures} [dict get $register(fast,$name) inputs] {
    lassign $figures hold setup from
    set launched [expr {[dict exists $shift $from] ? [dict get $shift $from] : 0.0}]
    set expected [expr {$hold - ($moved - $launched)}]
    if {$expected >= $margin} continue
    incr padded
    set pad [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name/$input] \
      -buffer_name eco1_hold -net_name eco1_hold]
    puts [format "%s/%s: hold %.3f ns less %.3f ns of clock, %s added" $name $input $hold \
      [expr {$moved - $launched}] [get_full_name $pad]]
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net at a new cell is routed again.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "clock ECO: $added cells added, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route of the touched nets
# The level's hook after detailed routing also moves clock cells whose upper nets leave Metal4 and
# Metal5, and cells beside router violations. It finds one such clock buffer on the routed top that
# twelve rounds never settle, and would move it, so only its antenna repair is taken here.
source $::env(PRE_DETAIL_ROUTE_TCL)
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 0
if {[repair_antennas]} {
  detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 0
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
puts "clock ECO: router violations report of [file size $drc_report] bytes"

# Cells that stood before keep their places.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
    puts "moved: $name"
  }
}
puts "clock ECO: $moved cells of the routed top moved"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO1_OUTPUT_ODB)
