# Flat timing of the hierarchy: the top's and the partition's final netlists linked as one design.
# Run as: sta -no_init -no_splash -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail_to_run {message} {
  puts "ERROR flat_timing: $message"
  if {![info exists ::env(FLAT_RUN)]} {
    puts "flat_timing: CANNOT RUN"
  }
  exit 2
}

# clock limits of the specification, in ns
set max_insertion 5.1
set max_skew 0.7

# The sign-off command writes each level's netlist beside the parasitics that it extracts from the
# same database, so the two name the same cells (the flow's own netlist of the top lacks the antenna
# diodes that the layout and its SPEF hold).
set top [setting FLAT_TOP vfe_top]
set block [setting FLAT_BLOCK vfe_branch]
set instances [setting FLAT_INSTANCES "u_branch0 u_branch1 u_branch2 u_branch3"]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/$top/layout/final.v]
set block_netlist [setting FLAT_BLOCK_NETLIST build/signoff/$block/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff/$top/parasitics/%s.spef]
set block_spef [setting FLAT_BLOCK_SPEF build/signoff/$block/parasitics/%s.spef]
set top_def [setting FLAT_TOP_DEF ""]
set block_def [setting FLAT_BLOCK_DEF ""]
set corners [setting FLAT_CORNERS "slow fast"]
set modes [setting FLAT_MODES "func shift"]
set jobs [expr {max(1, [setting FLAT_JOBS 4])}]

# Liberty of each corner: the cells as the flow and sign-off read them, the SRAMs from the kit,
# whose fast view is characterized at -55 C. The platform's copy of the 512x64 slow view gives its
# max_capacitance in farads. The first name of each corner is also that of its SPEF.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}}

proc corner_libs {corner} {
  set default {}
  if {[dict exists $::corner_names $corner]} {
    lassign [dict get $::corner_names $corner] cells memories
    lappend default $::platform/sg13g2_stdcell_$cells.lib
    foreach name $::srams {
      lappend default $::sram/${name}_$memories.lib
    }
  }
  return [setting FLAT_LIBS_$corner $default]
}

proc corner_spef {pattern corner} {
  set default $corner
  if {[dict exists $::corner_names $corner]} {
    set default [lindex [dict get $::corner_names $corner] 0]
  }
  return [format $pattern [setting FLAT_EXTRACTION_$corner $default]]
}

proc mode_sdc {mode} {
  return [setting FLAT_SDC_$mode constraints/${::top}_$mode.sdc]
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# One corner and one mode, in a session of its own, so that no constraint or library of another
# leaks into it. The parent session starts one child per pair and judges its result lines.
if {[info exists ::env(FLAT_RUN)]} {
  if {[catch {
    lassign $::env(FLAT_RUN) corner mode
    set tag "FLATRUN $corner $mode"
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_verilog $block_netlist
    read_verilog $top_netlist
    link_design $top
    foreach instance $instances {
      set cell [get_cells -quiet $instance]
      if {$cell eq "" || [get_property $cell ref_name] ne $block} {
        error "no instance $instance of $block in $top"
      }
    }

    read_spef [corner_spef $top_spef $corner]
    foreach instance $instances {
      read_spef -path $instance [corner_spef $block_spef $corner]
    }

    # A driver without parasitics counts only where its net has a load: tie cells left
    # unconnected by the router have no wire to extract.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "unread parasitic annotation report"
    }
    set loaded 0
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set net NULL
      if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [$pin net]
      } elseif {[set port [get_ports -quiet $name]] ne ""} {
        set net [[[sta::get_port_pin_error port $port] term] net]
      }
      if {$net eq "NULL"} continue
      set loads 0
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        incr loads [[$connected next] is_load]
      }
      $connected finish
      if {$loads} {
        incr loaded
        puts "$tag unannotated load $name"
      }
    }
    puts "$tag annotation unannotated $unannotated loaded $loaded partial $partial"

    # The SDC's port budgets count from the mean clock arrival of the tree as built.
    set ::clock_tree_built 1
    read_sdc [mode_sdc $mode]
    set_propagated_clock [all_clocks]

    puts "$tag slack setup [worst_slack -max] [total_negative_slack -max]"
    puts "$tag slack hold [worst_slack -min] [total_negative_slack -min]"
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    sta::redirect_file_begin [setting FLAT_LOG_DIR build/checks/flat]/$corner.$mode.paths.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
    sta::redirect_file_end

    # Clock arrival at every flop and SRAM clock pin, those inside the partitions included. Clock
    # gates are no registers to all_registers, so their early pins do not count as skew. The
    # arrival is that of the register's active edge, less the time of the clock edge that
    # launched it, late (max) and early (min) with the SDC's derates.
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} continue
      set name [get_name $clock]
      set late {}
      set early {}
      set memories {}
      set flops {}
      set by_level {}
      set unreached 0
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set active ""
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
          }
        }
        $edges finish
        set found {}
        foreach side {min max} {
          if {$active eq ""} break
          set times [$vertex path_iterator $active $side]
          while {[$times has_next]} {
            set path [$times next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark]} continue
            if {$source ne $name} continue
            set at [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {![dict exists $found $side] || ($side eq "max" && $at > [dict get $found $side])
                || ($side eq "min" && $at < [dict get $found $side])} {
              dict set found $side $at
            }
          }
          $times finish
        }
        if {[dict size $found] != 2} {
          incr unreached
          continue
        }
        lappend late [list [dict get $found max] [get_full_name $pin]]
        lappend early [list [dict get $found min] [get_full_name $pin]]
        set level [lindex [split [get_full_name $pin] /] 0]
        if {$level ni $instances} {
          set level $top
        }
        dict lappend by_level $level [dict get $found max]
        if {[get_property [$pin instance] is_memory]} {
          lappend memories [dict get $found max]
        } else {
          lappend flops [dict get $found max]
        }
      }
      puts "$tag clock $name pins [llength $late] memories [llength $memories] unreached $unreached"
      if {![llength $late]} continue
      set late [lsort -real -index 0 $late]
      set early [lsort -real -index 0 $early]
      puts "$tag arrival $name late [ns [lindex $late 0 0]] [ns [lindex $late end 0]]\
        early [ns [lindex $early 0 0]] [ns [lindex $early end 0]]"
      puts "$tag pins $name latest [lindex $late end 1] earliest [lindex $late 0 1]"
      foreach {kind times} [list flops $flops memories $memories] {
        if {[llength $times]} {
          puts "$tag late $name $kind [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]"
        }
      }
      # for the clock budget only: the spread of each level, the top's own registers and each partition's
      dict for {level times} $by_level {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts "$tag level $name $level [llength $times] [ns [tcl::mathfunc::min {*}$times]]\
          [ns $mean] [ns [tcl::mathfunc::max {*}$times]]"
      }
    }

    # for comparison only: the timer's own skew, which also counts clock gate pins and uncertainty
    with_output_to_variable text { report_clock_skew -setup }
    foreach {-> name reported} [regexp -all -inline {Clock (\S+)\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $text] {
      puts "$tag report_clock_skew $name $reported"
    }
    puts "$tag done"
  } message]} {
    fail_to_run $message
  }
  exit 0
}

# inputs of every run
foreach file [list $top_netlist $block_netlist] {
  if {![file readable $file]} {
    fail_to_run "cannot read $file"
  }
}
foreach mode $modes {
  if {![file readable [mode_sdc $mode]]} {
    fail_to_run "cannot read [mode_sdc $mode]"
  }
}
foreach corner $corners {
  set libs [corner_libs $corner]
  if {![llength $libs]} {
    fail_to_run "no Liberty for the corner $corner (FLAT_LIBS_$corner)"
  }
  foreach file $libs {
    if {![file readable $file]} {
      fail_to_run "cannot read $file"
    }
  }

  # Parasitics older than their netlist, or than the DEF that both were written from, belong to
  # an earlier layout.
  foreach {level netlist pattern def} [list $top $top_netlist $top_spef $top_def $block $block_netlist $block_spef $block_def] {
    set spef [corner_spef $pattern $corner]
    if {![file readable $spef]} {
      fail_to_run "cannot read $spef"
    }
    if {[file mtime $spef] < [file mtime $netlist]} {
      fail_to_run "$spef is older than $netlist"
    }
    if {$def ne "" && ![file readable $def]} {
      fail_to_run "cannot read $def"
    }
    if {$def ne "" && [file mtime $spef] < [file mtime $def]} {
      fail_to_run "$spef is older than $def"
    }
    set handle [open $spef]
    set head [read $handle 2000]
    close $handle
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || $design ne $level} {
      fail_to_run "$spef is no SPEF of $level"
    }
  }
}

# one child session per corner and mode, at most FLAT_JOBS at a time, each on one thread
set log_dir [setting FLAT_LOG_DIR build/checks/flat]
file mkdir $log_dir
set pairs {}
foreach corner $corners {
  foreach mode $modes {
    lappend pairs [list $corner $mode]
  }
}
set failed {}
for {set first 0} {$first < [llength $pairs]} {incr first $jobs} {
  set running {}
  foreach pair [lrange $pairs $first [expr {$first + $jobs - 1}]] {
    set log $log_dir/[join $pair .].log
    set ::env(FLAT_RUN) $pair
    set ::env(FLAT_LOG_DIR) $log_dir
    lappend running $pair [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]] >& $log" w]
  }
  unset ::env(FLAT_RUN)
  foreach {pair channel} $running {
    if {[catch {close $channel}]} {
      lappend failed $pair
    }
  }
}

# Judge each child's result lines: one FLAT line per figure, a MISS line per figure over its limit.
set misses 0
set summary {}
proc result {corner mode item value relation limit} {
  if {$relation eq ">="} {
    set met [expr {$value >= $limit}]
  } else {
    set met [expr {$value <= $limit}]
  }
  set verdict [expr {$met ? "PASS" : "MISS"}]
  puts [format "FLAT %s %s %s %.4f %s %s %s" $corner $mode $item $value $relation $limit $verdict]
  if {!$met} {
    incr ::misses
  }
  return $met
}

set unreadable {}
foreach pair $pairs {
  lassign $pair corner mode
  set log $log_dir/[join $pair .].log
  set handle [open $log]
  set text [read $handle]
  close $handle
  set tag "FLATRUN $corner $mode"
  if {$pair in $failed || ![regexp "$tag done" $text]} {
    puts [string trimright [join [lrange [split [string trimright $text] \n] end-10 end] \n]]
    lappend unreadable "the run of $corner $mode did not finish (see $log)"
    continue
  }

  # Parasitics that name objects the netlist lacks, or loaded nets without any, come from
  # another layout than the netlist.
  set stray [regexp -all -line {^Warning.*\.spef line \d+, (instance|net|pin) .* not found} $text]
  if {![regexp "$tag annotation unannotated (\\d+) loaded (\\d+) partial (\\d+)" $text -> unannotated loaded partial]} {
    lappend unreadable "no annotation figures in $log"
    continue
  }
  puts "$corner $mode: parasitics of [llength $instances] partitions and the top, $stray SPEF objects not\
    in the netlist, $loaded loaded nets without parasitics ($unannotated drivers in all), $partial partly annotated"
  if {$stray || $loaded || $partial} {
    lappend unreadable "the parasitics of $corner $mode do not match the netlists (see $log)"
    continue
  }

  # worst endpoint of each path group, for the reader
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> kind group]} {
      set check [expr {$kind eq "max_delay/setup" ? "setup" : "hold"}]
    } elseif {$check ne "" && [regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      puts "$corner $mode: worst $check in group $group $slack ns at $endpoint"
      set check ""
    }
  }

  foreach check {setup hold} {
    if {![regexp "$tag slack $check (\\S+) (\\S+)" $text -> wns tns] || ![string is double -strict $wns]
        || ![string is double -strict $tns]} {
      lappend unreadable "no $check slack in $log"
      continue
    }
    set wns_met [result $corner $mode ${check}_wns $wns >= 0]
    result $corner $mode ${check}_tns $tns >= 0
    if {!$wns_met} {
      lappend summary [format "MISS %s slack at %s %s: WNS %.3f ns, TNS %.3f ns" $check $corner $mode $wns $tns]
    }
  }

  set clocks 0
  foreach line [split $text \n] {
    if {![regexp "^$tag clock (\\S+) pins (\\d+) memories (\\d+) unreached (\\d+)" $line -> clock pins memories unreached]} {
      continue
    }
    incr clocks
    if {$pins == 0} {
      lappend unreadable "clock $clock reaches no register in $corner $mode"
      continue
    }
    if {![regexp -line "^$tag arrival $clock late (\\S+) (\\S+) early (\\S+) (\\S+)" $text -> late_low late_high early_low early_high]
        || ![regexp -line "^$tag pins $clock latest (\\S+) earliest (\\S+)" $text -> latest earliest]} {
      lappend unreadable "unread arrival of $clock in $log"
      continue
    }
    puts [format "%s %s: %s at %d clock pins (%d of SRAMs, %d unreached), late %.3f to %.3f ns, early %.3f to %.3f ns" \
      $corner $mode $clock $pins $memories $unreached $late_low $late_high $early_low $early_high]
    puts "$corner $mode: $clock latest at $latest, earliest at $earliest"
    foreach kind {flops memories} {
      if {[regexp -line "^$tag late $clock $kind (\\S+) (\\S+)" $text -> low high]} {
        puts [format "%s %s: %s late arrival at the %s %.3f to %.3f ns" $corner $mode $clock \
          [expr {$kind eq "flops" ? "flops" : "SRAMs"}] $low $high]
      }
    }
    foreach {-> level count low mean high} [regexp -all -line -inline "^$tag level $clock (\\S+) (\\d+) (\\S+) (\\S+) (\\S+)" $text] {
      puts [format "%s %s: %s late arrival in %s, %d pins: %.3f to %.3f ns, mean %.3f ns (not judged)" \
        $corner $mode $clock $level $count $low $high $mean]
    }
    if {[regexp -line "^$tag report_clock_skew $clock (\\S+)" $text -> reported]} {
      puts "$corner $mode: $clock report_clock_skew reads $reported ns (clock gate pins and uncertainty included, not judged)"
    }

    # Skew is the wider spread of the late and of the early arrivals, so that the OCV derate
    # between early and late is not counted twice.
    set skew [expr {max($late_high - $late_low, $early_high - $early_low)}]
    if {![result $corner $mode insertion_$clock $late_high <= $max_insertion]} {
      lappend summary [format "MISS insertion delay of %s at %s %s: %.3f ns" $clock $corner $mode $late_high]
    }
    if {![result $corner $mode skew_$clock $skew <= $max_skew]} {
      lappend summary [format "MISS skew of %s at %s %s: %.3f ns" $clock $corner $mode $skew]
    }
  }
  if {!$clocks} {
    lappend unreadable "no clock in $log"
  }
}

foreach line $summary {
  puts $line
}
if {[llength $unreadable]} {
  foreach message $unreadable {
    puts "ERROR flat_timing: $message"
  }
  puts "flat_timing: CANNOT RUN"
  exit 2
}
if {$misses} {
  puts "flat_timing: FAIL ($misses misses)"
  exit 1
}
puts "flat_timing: PASS"
exit 0
