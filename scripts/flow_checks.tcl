# Flow checks on one level's layout in OpenROAD, run by scripts/check_flow.py
# Prints one line "FLOWCHECK item count" per check and a line per offender after it.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc report_item {item offenders} {
  puts "FLOWCHECK $item [llength $offenders]"
  foreach offender [lrange $offenders 0 19] {
    puts "FLOWCHECK-ITEM $item $offender"
  }
}

# layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# libraries and constraints
define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Parasitics come first, because the port budgets of the constraints count from the clock tree's
# mean arrival once the tree is built.
# A routed stage is extracted as sign-off extracts it, one SPEF a corner.
source $::env(CHECK_RC)
proc make_parasitics {} {
  if {[env_or CHECK_RCX_RULES ""] ne ""} {
    set ::env(RCX_RULES) $::env(CHECK_RCX_RULES)
    source $::env(PROJECT_ROOT)/flow/scripts/extract_corners.tcl
    extract_corners $::env(CHECK_WORK) {slow fast}
  } else {
    estimate_parasitics -placement
  }
}
make_parasitics
set ::clock_tree_built [env_or CHECK_PROPAGATED 0]
puts "FLOWCHECK-SDC begin"
read_sdc -echo $::env(CHECK_SDC)
puts "FLOWCHECK-SDC end"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The parasitics are made again, because loads that the SDC sets after them are otherwise
# timed wrongly.
make_parasitics

# unconstrained endpoints and other gaps in the constraints
puts "FLOWCHECK-SETUP begin"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "FLOWCHECK-SETUP end"

# placement legality of every instance
set placement {}
if {[catch {check_placement -verbose} message]} {
  lappend placement [string map {"\n" " "} $message]
}
report_item placement $placement

# macros: placed, inside the die and clear of one another
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend illegal "$name unplaced"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  foreach other $macros {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
report_item macros $illegal

# supply pins of every instance on a net
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$term getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[$term getName]"
    }
  }
}
report_item supply $unconnected

# signal nets of more than one pin without a wire, once the level is routed
if {[env_or CHECK_ROUTED 0]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  report_item unrouted $unrouted
}

# worst slack of both corners
puts "FLOWCHECK-SLACK setup [format %.3f [sta::worst_slack -max]]"
puts "FLOWCHECK-SLACK hold [format %.3f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}
puts "FLOWCHECK-DONE"
