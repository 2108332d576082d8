# Standard-cell area that placement starts from, in um2. The floorplan swaps every flop for its
# scan twin and gives each load of a tie cell a tie cell of its own.
proc start_cell_area {block} {
  source $::env(PROJECT_ROOT)/flow/scripts/scan_twins.tcl
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue

    # tie cells, found as cells with an output and no input
    set copies 1
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {!$inputs && $output ne "NULL" && $output ne ""} {
      set copies 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr copies
        }
      }
    }

    if {[dict exists $scan_twin [$master getName]]} {
      set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {$area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}
