# Holds a placed level and the flow's settings to the floorplan and scan targets: starting
# utilization, keep-outs, pin sides, macro orientation, channels, routing layers, reserved Metal5
# tracks, placement padding and scan chains.
# Run: openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (vfe_branch or vfe_top),
# CHECK_LEFS, CHECK_DEF and PROJECT_ROOT in the environment. The starting utilization is read from
# CHECK_START_DEF, by default the floorplan's 2_floorplan.def beside CHECK_DEF.
# Prints one line per rule and exits 1 if any fails.
set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows_x0 {}
set rows_y0 {}
set rows_x1 {}
set rows_y1 {}
# The core is the rows' extent with the macros that cut them.
set core_parts [$block getRows]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend core_parts $inst }
}
foreach part $core_parts {
  set box [$part getBBox]
  lappend rows_x0 [$box xMin]
  lappend rows_y0 [$box yMin]
  lappend rows_x1 [$box xMax]
  lappend rows_y1 [$box yMax]
}
set core_x0 [tcl::mathfunc::min {*}$rows_x0]
set core_y0 [tcl::mathfunc::min {*}$rows_y0]
set core_x1 [tcl::mathfunc::max {*}$rows_x1]
set core_y1 [tcl::mathfunc::max {*}$rows_y1]
set failures 0

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}
proc verdict {rule ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

# macros of the level
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# starting utilization: the floorplan's cells and macros, as placement starts from them (scan flops
# and split tie cells in), over the core
set start_def [file join [file dirname $::env(CHECK_DEF)] 2_floorplan.def]
if {[info exists ::env(CHECK_START_DEF)]} {
  set start_def $::env(CHECK_START_DEF)
}
set start_area -1.0
if {[file readable $start_def]} {
  set start_db [odb::dbDatabase_create]
  foreach lef $::env(CHECK_LEFS) {
    odb::read_lef $start_db $lef
  }
  set start_chip [odb::read_def [$start_db getTech] $start_def]
  if {$start_chip ne "NULL"} {
    set start_block [$start_chip getBlock]
    set start_dbu [$start_block getDbUnitsPerMicron]
    set start_area 0.0
    foreach inst [$start_block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
      set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / double($start_dbu * $start_dbu)}]
    }
  }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
if {$start_area < 0} {
  verdict utilization 0 "cannot read the floorplan $start_def"
} elseif {$level eq "vfe_branch"} {
  verdict utilization [expr {abs($utilization - 62.0) <= 0.5}] \
    [format "starting utilization %.1f%% (goal 62%%), core %.0f um2, from %s" $utilization $core_area $start_def]
} else {
  verdict utilization 1 [format "starting utilization %.1f%%, core %.0f um2, from %s" $utilization $core_area $start_def]
}

# macros: orientation, strip and channels
if {$level eq "vfe_branch"} {
  set bottoms {}
  set wrong {}
  foreach inst $macros {
    lappend bottoms [[$inst getBBox] yMin]
    if {[$inst getOrient] ne "MX"} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  verdict macro_orientation [expr {[llength $macros] == 3 && ![llength $wrong]}] \
    "[llength $macros] SRAMs, mirrored about x with pins towards the logic [expr {[llength $wrong] ? "except $wrong" : ""}]"
  verdict sram_strip [expr {[llength [lsort -unique $bottoms]] == 1 && [lindex $bottoms 0] == $core_y0}] \
    "SRAMs side by side on the core's lower edge"
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set widest 0
  for {set i 1} {$i < [llength $by_x]} {incr i} {
    set gap [expr {[[[lindex $by_x $i] getBBox] xMin] - [[[lindex $by_x [expr {$i - 1}]] getBBox] xMax]}]
    set widest [expr {max($widest, $gap)}]
  }
  verdict channels [expr {$widest >= 0 && [um $widest] <= 50.0}] [format "widest gap between SRAMs %.2f um" [um $widest]]
} else {
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set want [expr {[string match *u_branch2 $name] || [string match *u_branch3 $name] ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} { lappend wrong "$name [$inst getOrient]" }
  }
  verdict macro_orientation [expr {[llength $macros] == 4 && ![llength $wrong]}] \
    "[llength $macros] partitions, north row R0, south row MX [expr {[llength $wrong] ? "except $wrong" : ""}]"
  set widest 0
  foreach a $macros {
    foreach b $macros {
      if {$a eq $b} continue
      set ba [$a getBBox]
      set bb [$b getBBox]
      if {[$ba yMin] < [$bb yMax] && [$bb yMin] < [$ba yMax] && [$ba xMax] <= [$bb xMin]} {
        set gap [expr {[$bb xMin] - [$ba xMax]}]
        if {$gap < 100 * $dbu} { set widest [expr {max($widest, $gap)}] }
      }
      if {[$ba xMin] < [$bb xMax] && [$bb xMin] < [$ba xMax] && [$ba yMax] <= [$bb yMin]} {
        set gap [expr {[$bb yMin] - [$ba yMax]}]
        if {$gap < 100 * $dbu} { set widest [expr {max($widest, $gap)}] }
      }
    }
  }
  verdict channels [expr {[um $widest] <= 50.0}] [format "widest channel between partitions %.2f um" [um $widest]]
}

# keep-outs: no cell in the rows' cut-outs beside the macros, hold bands above the pin edges
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mb [$macro getBBox]
    if {[$box xMin] < [$mb xMax] + $dbu && [$mb xMin] - $dbu < [$box xMax] && \
        [$box yMin] < [$mb yMax] + $dbu && [$mb yMin] - $dbu < [$box yMax]} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within 1 um of a macro"
if {$level eq "vfe_branch"} {
  set bands 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { incr bands }
  }
  verdict hold_bands [expr {$bands >= [llength $macros]}] "$bands half-density bands above the SRAM pin edges"
}

# pins: sides and layers
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set side [expr {$y >= [$die yMax] - $dbu ? "north" : $y <= [$die yMin] + $dbu ? "south" : \
        $x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : "inside"}]
      set third [expr {int(3 * ($x - [$die xMin]) / [$die dx])}]
      set half [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
      if {$level eq "vfe_branch"} {
        set want north
        if {[string match in_* $name]} { set part 0 } elseif {[regexp {^(out_|peak_|buf_|tb_|locked)} $name]} { set part 2 } else { set part 1 }
        if {$side ne $want || $third != $part || $layer ne "Metal4"} { lappend misplaced "$name $side/$third $layer" }
      } else {
        if {[regexp {^dc[01]_} $name]} { set want "west north" } elseif {[regexp {^dc[23]_} $name]} { set want "west south" } \
          elseif {[string match eq* $name] || $name eq "core_clk" || $name eq "core_rst_n"} { set want east } \
          elseif {[regexp {^(cfg_|sts_|ctrl_)} $name]} { set want north } else { set want "north south" }
        set at [expr {[llength $want] == 2 && [lindex $want 0] eq "west" ? "$side $half" : $side}]
        if {[lsearch -exact $want $at] < 0 && $at ne $want} { lappend misplaced "$name $at" }
        if {$name eq "core_clk" && abs($y - ([$die yMin] + [$die yMax]) / 2) > 0.1 * [$die dy]} { lappend misplaced "core_clk off the middle" }
      }
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "every signal pin in its group on its side"}]"
set supply_top [expr {$level eq "vfe_branch" ? "TopMetal1" : "TopMetal2"}]
verdict supply_pins [expr {[dict keys $supply_layers] eq $supply_top}] "supply pins on [dict keys $supply_layers]"

# routing layers: the flow's settings, and no signal wire above Metal5
set settings [open $::env(PROJECT_ROOT)/flow/scripts/routing_layers.tcl]
set text [read $settings]
close $settings
verdict routing_layers [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5} $text] \
  "signals on Metal2 to Metal5, clock trunks on Metal4 and Metal5"
# reserved Metal5 tracks: blockages on every track, and no Metal5 supply shape near one
set metal5 [$tech findLayer Metal5]
set pattern [expr {round(1.68 * $dbu)}]
set clearance [expr {round((0.1 + 0.24) * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box xMax] - [$box xMin] == [$die dx]} {
    dict set blocked [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $pattern)}] 1
  }
}
set tracks [expr {[$die yMax] / $pattern + 1}]
verdict reserved_blockages [expr {[dict size $blocked] >= $tracks}] "[dict size $blocked] of $tracks reserved tracks blocked"
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] vx vy
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $metal5} { lappend shapes [list [expr {$vy + [$part yMin]}] [expr {$vy + [$part yMax]}]] }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$box yMin] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape y0 y1
        set k [expr {round(($y0 + $y1) / 2.0 / $pattern)}]
        foreach track [list [expr {($k - 1) * $pattern}] [expr {$k * $pattern}] [expr {($k + 1) * $pattern}]] {
          if {$y0 < $track + $clearance && $track - $clearance < $y1} { incr crossing }
        }
      }
    }
  }
}
verdict reserved_tracks [expr {$crossing == 0}] "$crossing supply shapes on Metal5 closer than 0.24 um to a reserved track"

# padding: one free site each side of every cell with five or more signal pins
set site [expr {round(0.48 * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= 5 && [$master isCore]} { dict set padded_masters [$master getName] 1 }
  }
}
set tight 0
set checked 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    set name [[$inst getMaster] getName]
    if {[string match *fill* $name] || [string match *decap* $name]} continue
    if {![dict exists $padded_masters $name]} continue
    incr checked
    if {$i > 0 && $x0 - [lindex [lindex $cells [expr {$i - 1}]] 1] < $site} { incr tight }
    if {$i < $count - 1 && [lindex [lindex $cells [expr {$i + 1}]] 0] - $x1 < $site} { incr tight }
  }
}
verdict padding [expr {$tight == 0 && $checked > 0}] "$checked cells with five or more signal pins, $tight sides without a free site"

# scan chains: traced from each scan input to its scan output, each in one clock domain
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return none
}
# The next flop on a chain, or the scan output, searched through the buffer trees that repair
# put on a flop's output
proc chain_step {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        return [list $inst ""]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list "" "partition [$inst getName]"]
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list "" [$bterm getName]] }
    }
  }
  return {"" ""}
}

set chains 0
set partition_chains 0
set longest 0
set mixed 0
set open_chains 0
set traced 0
set index 0
while {[set input [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$input getNet]
  set length 0
  set domains {}
  set ends_at ""
  while {$net ne "NULL" && $length < 100000} {
    lassign [chain_step $net] flop ends_at
    if {$flop eq ""} break
    incr length
    dict set domains [clock_source [[$flop findITerm CLK] getNet]] 1
    set net [[$flop findITerm Q] getNet]
  }

  # A chain that enters a partition must leave it at the same index.
  if {[string match partition* $ends_at]} {
    set partition [lindex $ends_at 1]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    for {set depth 0} {$depth < 8 && $out_net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} break
      set out_net [[lindex [[$driver getInst] getITerms] 0] getNet]
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set out_net [$iterm getNet] }
      }
    }
    if {$driver ne "" && [[$driver getInst] getName] eq $partition} {
      set ends_at "scan_out\[$index\]"
      incr partition_chains
    }
  }
  if {$ends_at ne "scan_out\[$index\]"} { incr open_chains }
  if {[dict size $domains] > 1} { incr mixed }
  set longest [expr {max($longest, $length)}]
  incr traced $length
  incr chains
  incr index
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $name]} { incr scan_flops } elseif {[string match sg13g2_dfrbp* $name]} { incr plain_flops }
}
verdict scan_chains [expr {$chains > 0 && !$open_chains && $traced == $scan_flops && !$plain_flops && !$mixed && $longest <= 800}] \
  "$chains chains ($partition_chains through partitions), longest $longest flops (at most 800), $traced of $scan_flops scan flops on chains, $plain_flops flops without scan, $open_chains chains that miss their scan output, $mixed that mix clocks"

if {$failures} {
  puts "check_floorplan $level: $failures rules FAIL"
  exit 1
}
puts "check_floorplan $level: PASS"
