# Branch outline: the SRAM strip sets the width, 62% starting utilization the height, counted on
# the cells that placement starts from.
# The die keeps the 1.68 um Metal5 pattern at its origin and at its top edge, so that an MX copy
# lands on the same pattern as an R0 copy.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/scripts/start_area.tcl

set utilization 0.62
set row_height 3.78
set site_width 0.48
set pattern 1.68
set sram_gap 10.0
set side_margin 4.8
set bottom_margin 7.56
set top_margin 6.0

set synthesized_area 0.0
set cell_area [start_cell_area $block]
set strip_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set synthesized_area [expr {$synthesized_area + $width * $height}]
  if {[$master isBlock]} {
    set cell_area [expr {$cell_area + $width * $height}]
    set strip_width [expr {$strip_width + $width}]
  }
}

set core_width [expr {ceil(($strip_width + 2 * $sram_gap) / $site_width - 1e-6) * $site_width}]
set rows [expr {int(round($cell_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {ceil(($bottom_margin + $core_height + $top_margin) / $pattern - 1e-6) * $pattern}]

set core_x0 $side_margin
set core_y0 $bottom_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Outline: cells and SRAMs %.0f um2 as placement starts (%.0f um2 as synthesized), core %.2f x %.2f um (%d rows), die %.2f x %.2f um, starting utilization %.1f%%" \
  $cell_area $synthesized_area $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
