# ECO 1 on the routed branch: the gear shifts of the timing and pilot loops, edited into release 1.1's
# database. The new registers and their logic are added by name, each filter's gain loads move to the
# new gain nets, and only the new cells are placed and routed. Every old cell keeps its place and size.

read_db $::env(ECO1_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_
set fanout_limit 8

# Gear parameters
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc rtl_constant {text name} {
  if {![regexp "localparam\[^;=\]*\\m$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
    error "eco1: no localparam $name in the patched RTL"
  }
  set value [string map {_ ""} [string trim $value]]
  if {[regexp {^[0-9]*'([dhb])([0-9a-fA-F]+)$} $value -> base digits]} {
    return [scan $digits [dict get {d %d h %x b %b} $base]]
  }
  if {[string is integer -strict $value]} {
    return [scan $value %d]
  }
  error "eco1: $name = $value is no constant"
}

proc rtl_width {text name} {
  if {![regexp "\\\[(\\d+):0\\\]\\s*\\m$name\\M" $text -> top]} {
    error "eco1: no vector $name in the patched RTL"
  }
  return [expr {$top + 1}]
}

# The count and the offsets of each gear are read from the patched RTL, so that a later change of
# them needs no edit here. The gains are the two halves of the loop's gain register (gain_p low).
proc gear_settings {name rtl_path register} {
  set text [read_text $rtl_path]
  set switch_errors [rtl_constant $text SWITCH_ERRORS]
  set count_width [rtl_width $text switch_count]
  set gain_width [rtl_width $text gain_p]
  set gains [list \
    p [list $register 0 [rtl_constant $text TRACK_OFFSET_P]] \
    i [list $register $gain_width [rtl_constant $text TRACK_OFFSET_I]]]
  if {$switch_errors < 1 || $switch_errors > (1 << $count_width)} {
    error "eco1: $name SWITCH_ERRORS = $switch_errors does not fit the $count_width-bit count"
  }
  dict for {gain setting} $gains {
    if {[lindex $setting 2] >= (1 << $gain_width)} {
      error "eco1: the $name offset of gain_$gain is [lindex $setting 2], beyond a $gain_width-bit gain"
    }
  }
  puts "Gear of the $name loop: tracking gains after $switch_errors errors,\
    offsets p +[lindex [dict get $gains p] 2], i +[lindex [dict get $gains i] 2]"
  return [dict create switch_errors $switch_errors count_width $count_width gain_width $gain_width gains $gains]
}

set timing_gear [gear_settings timing $::env(ECO1_TIMING_RTL) u_regs.timing_gain]
set pilot_gear [gear_settings pilot $::env(ECO1_PILOT_RTL) u_regs.pilot_gain]

# Names of the new registers as the fresh synthesis writes them
set synth [read_text $::env(ECO1_SYNTH)]
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc synth_register {synth base} {
  set pattern "^\\s*(sg13g2_\\w+)\\s+\\\\([string map {. \\. [ \\[ ] \\]} $base]\\$\\S*)\\s"
  if {![regexp -line $pattern $synth -> master name]} {
    error "eco1: the fresh synthesis has no register $base"
  }
  return [list $master $name]
}

# Registers of the database by their RTL name
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict set registers [lindex [split $name \$] 0] $inst
}

# The net that carries a register's value, and whether it carries its complement. IHP's flops
# reset to 0, so a register that resets to 1 holds its complement.
proc register_output {base} {
  global registers
  if {![dict exists $registers $base]} {
    error "eco1: the database has no register $base"
  }
  set inst [dict get $registers $base]
  if {![regexp {^sg13g2_s?dfrbpq?_\d$} [[$inst getMaster] getName]]} {
    error "eco1: [$inst getName] is a [[$inst getMaster] getName], whose output polarity is unknown here"
  }
  set inverted [regexp {\$_DFFE?_[PN]N1} [$inst getName]]
  return [list [[$inst findITerm Q] getNet] $inverted]
}

# Layout settings
# Fill cells leave, so that the new cells can be legalized, and incremental routing starts before
# the netlist changes.
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock Metal4-Metal5
remove_fillers
set old_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend old_cells $inst
  }
}
global_route -start_incremental

# Gain loads
# Each load of a gain register's output is followed to the registers it feeds. A load that reaches
# only the filter's registers moves, one that reaches none of them stays, and a buffer or inverter
# that feeds both is followed further. Any other cell that feeds both stops the ECO.
proc storage {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" ||
        [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]}
}

proc endpoint_class {iterm} {
  global filter_prefix
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {![[$inst getMaster] isBlock] && $pin eq "D" && [string first $filter_prefix $name] == 0} {
    return filter
  }
  return other
}

proc cone_classes {start} {
  set classes {}
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        dict set classes other 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[storage [$load getInst]]} {
          dict set classes [endpoint_class $load] 1
        } else {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return [dict keys $classes]
}

proc filter_loads {net inverted} {
  set moves {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set classes [expr {[storage $inst] ? [endpoint_class $load] : [cone_classes $inst]}]
    if {"filter" ni $classes} continue
    if {"other" ni $classes} {
      lappend moves [list $load $inverted]
      continue
    }
    set master [[$inst getMaster] getName]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend moves {*}[filter_loads [$output getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend moves {*}[filter_loads [$output getNet] [expr {!$inverted}]]
    } else {
      error "eco1: [$inst getName] ($master) on [$net getName] feeds both the filter and other logic"
    }
  }
  return $moves
}

proc gear_moves {name gear} {
  set moves {}
  set gain_width [dict get $gear gain_width]
  dict for {gain setting} [dict get $gear gains] {
    lassign $setting register first offset
    if {$offset == 0} continue
    for {set bit 0} {$bit < $gain_width} {incr bit} {
      lassign [register_output "$register\[[expr {$first + $bit}]\]"] net inverted
      foreach move [filter_loads $net $inverted] {
        lappend moves [list $gain $bit {*}$move]
      }
    }
  }
  puts "Gain loads of the $name filter to move: [llength $moves]"
  if {![llength $moves]} {
    error "eco1: no load of the $name gain register feeds its filter"
  }
  return $moves
}

set filter_prefix u_timing.u_filter.
dict set timing_gear moves [gear_moves timing $timing_gear]
set filter_prefix u_pilot.u_filter.
dict set pilot_gear moves [gear_moves pilot $pilot_gear]

# Cells and nets
# Every new combinational cell and net takes the prefix, and each cell is named after its output.
set new_cells {}
set touched [dict create]

proc new_net {name} {
  global block prefix
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc gate {kind label inputs} {
  global block db prefix new_cells
  set master [$db findMaster sg13g2_$kind]
  if {$master eq "NULL"} {
    error "eco1: no cell sg13g2_$kind"
  }
  set inst [odb::dbInst_create $block $master "$prefix${label}_[regsub {_\d+$} $kind {}]"]
  lappend new_cells $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $prefix$label]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# A signal in either polarity: a register's output, or an inverter of it, made once
set polarities {}
proc signal {base {complement 0}} {
  global polarities
  if {![dict exists $polarities $base]} {
    lassign [register_output $base] net inverted
    dict set polarities $base $inverted $net
  }
  if {[dict exists $polarities $base $complement]} {
    return [dict get $polarities $base $complement]
  }
  set other [dict get $polarities $base [expr {!$complement}]]
  set label [string trim [regsub -all {\W+} $base _] _][expr {$complement ? "_n" : ""}]
  set net [gate inv_1 $label [list A $other]]
  dict set polarities $base $complement $net
  return $net
}

proc all_of {label nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set inputs {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} { lappend inputs $pin $net }
      }
      lappend next [gate and[llength $group]_1 ${label}_${level}_[expr {$i / 4}] $inputs]
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# New registers: scan flops with reset, as the flow's scan swap makes them
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_flops {}
proc new_register {base} {
  global block db synth scan_twin new_flops new_cells
  lassign [synth_register $synth $base] master name
  if {![dict exists $scan_twin $master]} {
    error "eco1: the fresh synthesis makes $base a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [odb_name $name]]
  set net [new_net [odb_name $base]]
  [$inst findITerm Q] connect $net
  lappend new_flops $inst
  lappend new_cells $inst
  return $net
}

# Count of errors while not tracking, cleared whenever the gear is not running, and the gear flop.
# Returns the gear flop's output.
proc gear_count {tag loop gear run err_valid} {
  global new_flops
  set count_width [dict get $gear count_width]
  set switch_errors [dict get $gear switch_errors]
  set count {}
  set count_flops {}
  for {set bit 0} {$bit < $count_width} {incr bit} {
    lappend count [new_register "$loop.switch_count\[$bit\]"]
    lappend count_flops [lindex $new_flops end]
  }
  set tracking [new_register $loop.tracking_gains]
  set tracking_flop [lindex $new_flops end]

  set count_up [gate nor2b_1 ${tag}count_up [list A $tracking B_N $err_valid]]
  set carry $count_up
  for {set bit 0} {$bit < $count_width} {incr bit} {
    set sum [gate xor2_1 ${tag}count_sum_$bit [list A [lindex $count $bit] B $carry]]
    if {$bit < $count_width - 1} {
      set carry [gate and2_1 ${tag}count_carry_$bit [list A [lindex $count $bit] B $carry]]
    }
    set next [gate and2_1 ${tag}count_next_$bit [list A $sum B $run]]
    [[lindex $count_flops $bit] findITerm D] connect $next
  }

  set literals {}
  for {set bit 0} {$bit < $count_width} {incr bit} {
    set net [lindex $count $bit]
    if {!((($switch_errors - 1) >> $bit) & 1)} {
      set net [gate inv_1 ${tag}count_${bit}_n [list A $net]]
    }
    lappend literals $net
  }
  set count_last [all_of ${tag}count_last $literals]
  set switch [gate and2_1 ${tag}gear_switch [list A $count_up B $count_last]]
  set tracking_held [gate or2_1 ${tag}tracking_held [list A $tracking B $switch]]
  set tracking_next [gate and2_1 ${tag}tracking_next [list A $tracking_held B $run]]
  [$tracking_flop findITerm D] connect $tracking_next
  return $tracking
}

# Timing loop
# The pull-in wait is set by a window without a peak or an acquisition start, and cleared by the
# next alignment. The gear holds on an integrator load (loop open, not aligned or a rate load), a
# pull-in start or its wait.
set wait [new_register u_timing.pull_in_wait]
set wait_flop [lindex $new_flops end]
set window_missed [gate and2_1 window_missed [list A [signal u_corr.peak_valid] B [signal u_corr.peak_found 1]]]
set pull_in_start [gate or3_1 pull_in_start [list A $window_missed B [signal tb_acquire_reg] C [signal u_regs.acquire_restart]]]
set wait_kept [gate and2_1 wait_kept [list A $wait B [signal u_corr.align_valid 1]]]
set wait_next [gate or2_1 wait_next [list A $pull_in_start B $wait_kept]]
[$wait_flop findITerm D] connect $wait_next

set loop_open [gate nand2_1 loop_open [list A [signal u_timing.u_counter.aligned] B [signal u_regs.timing_closed]]]
set gear_run [gate nor4_1 gear_run [list A $loop_open B [signal u_regs.rate_load] C $pull_in_start D $wait]]
dict set timing_gear tracking [gear_count "" u_timing $timing_gear $gear_run [signal u_timing.u_detector.err_valid]]

# Pilot loop
# The gear holds on a start frequency load, while the loop is open and while the branch is not locked.
set pilot_run [gate and3_1 pilot_gear_run [list A [signal u_regs.pilot_closed] B [signal u_corr.locked] \
  C [signal u_regs.freq_load 1]]]
dict set pilot_gear tracking [gear_count pilot_ u_pilot $pilot_gear $pilot_run [signal u_pilot.err_valid]]

# Gain select
# Each gain bit that the filter reads is a function of the programmed gain and the tracking flag:
# the programmed bit, or while tracking that bit of the gain plus the offset, held at the largest
# gain. The shifters and the rounding adder follow on the same cycle, and a first build with an
# adder and a mux missed setup there by 0.4 ns, so each bit is written as a sum of products from
# its truth table and built as two levels of NAND gates. It is made in the polarity of the
# register's output, which most loads read.
proc implicants {ones} {
  set current [lmap one $ones {list $one 0}]
  set primes {}
  while {[llength $current]} {
    set next {}
    set used {}
    foreach a $current {
      foreach b $current {
        lassign $a value_a mask_a
        lassign $b value_b mask_b
        set diff [expr {$value_a ^ $value_b}]
        if {$mask_a != $mask_b || $value_a > $value_b || $diff == 0 || ($diff & ($diff - 1))} continue
        dict set next [list $value_a [expr {$mask_a | $diff}]] 1
        dict set used $a 1
        dict set used $b 1
      }
    }
    foreach a $current {
      if {![dict exists $used $a]} {
        lappend primes $a
      }
    }
    set current [dict keys $next]
  }
  return $primes
}

proc covers {term minterm} {
  lassign $term value mask
  expr {($minterm & ~$mask) == $value}
}

# the greedy cover: the implicant that covers most of what is left, the one with fewer literals first
proc sum_of_products {ones} {
  set primes [implicants $ones]
  set left $ones
  set terms {}
  while {[llength $left]} {
    set best ""
    set best_count 0
    foreach prime $primes {
      set count 0
      foreach one $left {
        incr count [covers $prime $one]
      }
      set wider [expr {$best ne "" && $count == $best_count && [lindex $prime 1] > [lindex $best 1]}]
      if {$count > $best_count || $wider} {
        set best $prime
        set best_count $count
      }
    }
    lappend terms $best
    set left [lmap one $left {expr {[covers $best $one] ? [continue] : $one}}]
  }
  return $terms
}

proc and_inputs {nets} {
  set inputs {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} { lappend inputs $pin $net }
  }
  return $inputs
}

# literals: the gain bits, then the tracking flag
proc literal {tag register first index complement} {
  global gain_width tracking_polarities
  if {$index < $gain_width} {
    return [signal "$register\[[expr {$first + $index}]\]" $complement]
  }
  if {![dict exists $tracking_polarities $complement]} {
    dict set tracking_polarities 1 [gate inv_1 ${tag}tracking_n [list A [dict get $tracking_polarities 0]]]
  }
  return [dict get $tracking_polarities $complement]
}

# IHP's widest NAND has four inputs, so a longer product ANDs its first literals ahead of it.
proc nand_of {label nets} {
  if {[llength $nets] > 4} {
    set head [lrange $nets 0 end-3]
    if {[llength $head] > 4} {
      error "eco1: $label has [llength $nets] literals, more than this build takes"
    }
    set nets [list [gate and[llength $head]_1 ${label}_head [and_inputs $head]] {*}[lrange $nets end-2 end]]
  }
  set inputs {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} { lappend inputs $pin $net }
  }
  gate nand[llength $nets]_1 $label $inputs
}

# The gain nets of one gear, and its filter's loads moved onto them, an inverter added where a load
# reads the other polarity
proc gear_select {tag gear} {
  global gain_width tracking_polarities touched
  set gain_width [dict get $gear gain_width]
  set tracking_polarities [dict create 0 [dict get $gear tracking]]
  set filter_gains {}
  set largest [expr {(1 << $gain_width) - 1}]
  dict for {gain setting} [dict get $gear gains] {
    lassign $setting register first offset
    if {$offset == 0} continue
    for {set bit 0} {$bit < $gain_width} {incr bit} {
      lassign [register_output "$register\[[expr {$first + $bit}]\]"] output inverted
      set ones {}
      for {set input 0} {$input < (2 << $gain_width)} {incr input} {
        set value [expr {$input & $largest}]
        if {$input >> $gain_width} {
          set value [expr {min($value + $offset, $largest)}]
        }
        if {(($value >> $bit) & 1) != $inverted} {
          lappend ones $input
        }
      }
      set label ${tag}gain_${gain}_$bit[expr {$inverted ? "_n" : ""}]
      set term_nets {}
      foreach term [sum_of_products $ones] {
        lassign $term value mask
        set literals {}
        for {set index 0} {$index <= $gain_width} {incr index} {
          if {($mask >> $index) & 1} continue
          lappend literals [list $index [expr {(($value >> $index) & 1) == 0}]]
        }
        if {[llength $literals] == 1} {
          lassign [lindex $literals 0] index complement
          lappend term_nets [literal $tag $register $first $index [expr {!$complement}]]
        } else {
          set nets [lmap entry $literals {literal $tag $register $first {*}$entry}]
          lappend term_nets [nand_of ${label}_term[llength $term_nets] $nets]
        }
      }
      if {[llength $term_nets] == 1} {
        error "eco1: ${tag}gain_$gain bit $bit is a single product, which this build does not expect"
      }
      if {[llength $term_nets] > 4} {
        dict set filter_gains $gain $bit $inverted [gate inv_1 $label [list A [all_of ${label}_none $term_nets]]]
        continue
      }
      dict set filter_gains $gain $bit $inverted [nand_of $label $term_nets]
    }
  }

  foreach move [dict get $gear moves] {
    lassign $move gain bit load inverted
    if {![dict exists $filter_gains $gain $bit $inverted]} {
      set other [dict get $filter_gains $gain $bit [expr {!$inverted}]]
      set label ${tag}gain_${gain}_$bit[expr {$inverted ? "_n" : ""}]
      dict set filter_gains $gain $bit $inverted [gate inv_1 $label [list A $other]]
    }
    dict set touched [[$load getNet] getName] [$load getNet]
    $load disconnect
    $load connect [dict get $filter_gains $gain $bit $inverted]
  }
}

gear_select "" $timing_gear
gear_select pilot_ $pilot_gear
puts "Gear: [llength $new_cells] cells, [llength $new_flops] of them registers"

# Placement
# Each new cell starts at the mean place of the cells it meets, the registers' clock, reset and
# scan nets aside, and is then legalized with every old cell locked.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set places {}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0} {
          if {![dict exists $places $neighbour]} continue
          lassign [dict get $places $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "eco1: no place found for [$inst getName]"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc lock_old {status} {
  global old_cells
  foreach inst $old_cells {
    $inst setPlacementStatus $status
  }
}
lock_old LOCKED
detailed_placement
lock_old PLACED
set spread 0
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set spread [expr {max($spread, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "Placement: [llength $new_cells] new cells legalized, at most [expr {$spread / double($dbu)}] um from their start"

# Clock, reset and scan enable
# Each new register takes the leaf clock, reset and scan-enable nets of the nearest old register
# whose net has room under the fanout limit. Registers without a reset have a tie cell there and
# are passed over.
proc loads_of {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set old_flops {}
foreach inst $old_cells {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [regexp {\$_DFFE?_[PN]N[01]} [$inst getName]]} {
    lappend old_flops [list {*}[center $inst] $inst]
  }
}
foreach flop $new_flops {
  lassign [center $flop] x y
  set nearest [lsort -integer -index 0 [lmap entry $old_flops {
    lassign $entry fx fy inst
    list [expr {abs($fx - $x) + abs($fy - $y)}] $inst
  }]]
  foreach pin {CLK RESET_B SCE} {
    set found ""
    foreach entry $nearest {
      set net [[[lindex $entry 1] findITerm $pin] getNet]
      if {$net ne "NULL" && [loads_of $net] < $fanout_limit && ![tied $net]} {
        set found $net
        break
      }
    }
    if {$found eq ""} {
      error "eco1: no $pin net with room near [$flop getName]"
    }
    [$flop findITerm $pin] connect $found
    dict set touched [$found getName] $found
    puts "  [$flop getName] $pin on [$found getName] ([loads_of $found] loads)"
  }
}

# Scan
# The new registers join the shortest chain after its register nearest to them, in order of
# distance. Each chain is followed back from its scan output, as the chain check does, through
# buffers and inverters to each register's scan data input.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set chain {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend chain [$inst findITerm SCD]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco1: scan chain $index runs through [$inst getName] ($master)"
    }
    if {[llength $chain] > 100000} {
      error "eco1: scan chain $index does not end"
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
    error "eco1: scan chain $index does not start at its scan input"
  }
  dict set chains $index [lreverse $chain]
  puts "Scan chain $index: [llength $chain] registers"
}
set shortest [lindex [lsort -integer -index 1 [lmap {index chain} $chains {list $index [llength $chain]}]] 0 0]
set chain [dict get $chains $shortest]
if {[llength $chain] + [llength $new_flops] > 800} {
  error "eco1: chain $shortest would hold [expr {[llength $chain] + [llength $new_flops]}] registers, over 800"
}

set xs [lmap flop $new_flops {lindex [center $flop] 0}]
set ys [lmap flop $new_flops {lindex [center $flop] 1}]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set after [lindex [lsort -integer -index 0 [lmap load [lrange $chain 0 end-1] {
  lassign [center [$load getInst]] cx cy
  list [expr {abs($cx - $x) + abs($cy - $y)}] $load
}]] 0 1]
set position [lsearch -exact $chain $after]
set next_load [lindex $chain [expr {$position + 1}]]

set ordered {}
set remaining $new_flops
set from [$after getInst]
while {[llength $remaining]} {
  lassign [center $from] fx fy
  set closest [lindex [lsort -integer -index 0 [lmap flop $remaining {
    lassign [center $flop] cx cy
    list [expr {abs($cx - $fx) + abs($cy - $fy)}] $flop
  }]] 0 1]
  lappend ordered $closest
  set remaining [lsearch -all -inline -not -exact $remaining $closest]
  set from $closest
}

set link [$next_load getNet]
$next_load disconnect
foreach flop $ordered {
  [$flop findITerm SCD] connect $link
  dict set touched [$link getName] $link
  set link [[$flop findITerm Q] getNet]
}
$next_load connect $link
puts "Scan chain $shortest: [llength $new_flops] registers after [[$after getInst] getName], now [expr {[llength $chain] + [llength $new_flops]}]"

# Routing
# Every net at a new cell, and every net that lost a load, is routed again. Old cells stay locked
# through the route hooks, which may legalize cells of their own.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
global_connect
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing: [dict size $touched] nets to route again"
global_route -end_incremental

lock_old LOCKED
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 30 -verbose 0
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
lock_old PLACED
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
check_placement -verbose

# The list of new cells goes with the database, for the repairs that follow.
set list [open [file rootname $::env(ECO1_OUTPUT_ODB)].cells w]
foreach inst $new_cells {
  puts $list [$inst getName]
}
close $list
write_db $::env(ECO1_OUTPUT_ODB)
write_def [file rootname $::env(ECO1_OUTPUT_ODB)].def
