# Full scan: every flop becomes its scan twin, with the enable on scan_en. The scan data inputs
# stay open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PROJECT_ROOT)/flow/scripts/scan_twins.tcl
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin $master]]

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}
global_connect
puts "Scan: $swapped flops swapped for their scan twins"
