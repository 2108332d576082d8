# Top outline from the partitions: two rows of two, a narrow channel between them, edge strips
# along the north and south and the top's own logic in an east strip. The strips are sized so that
# the top's cells, as placement starts from them, fill 38% of them (32% of the cells as
# synthesized), which keeps the die within the specification's 6,950,000 um2 now that the
# partitions start at 62% with their scan flops in. At 40% of the synthesized cells the smaller top
# of release 1.1 got an east strip of 447 um, and the south strip's routes to it overflowed global
# routing where the two meet (741 gcell edges); at 30% the east strip was 710 um and 22 edges were
# left, which detailed routing absorbs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/scripts/start_area.tcl

set strip_density 0.38
set edge_strip 80.64
set row_channel 10.08
set column_channel 9.6
set margin_x 10.08
set margin_y 11.34
set pattern 1.68
set site 0.48
set row_height 3.78

set synthesized_cells 0.0
set top_cells [start_cell_area $block]
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set partition $master
  } else {
    set synthesized_cells [expr {$synthesized_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set width [expr {[$partition getWidth] / double($dbu)}]
set height [expr {[$partition getHeight] / double($dbu)}]

# rows of the core, and the partitions' rows on the 1.68 um pattern
set south_row [expr {ceil(($margin_y + $edge_strip) / $pattern - 1e-6) * $pattern}]
set north_row [expr {$south_row + $height + $row_channel}]
set core_top [expr {ceil(($north_row + $height + $edge_strip - $margin_y) / $row_height - 1e-6) * $row_height + $margin_y}]
set die_height [expr {ceil(($core_top + $margin_y) / $pattern - 1e-6) * $pattern}]

# east strip for what the edge strips leave
set columns [expr {2 * $width + $column_channel}]
set edge_area [expr {2 * $edge_strip * $columns}]
set east_width [expr {max(200.0, ($top_cells / $strip_density - $edge_area) / ($core_top - $margin_y))}]
set east_width [expr {ceil($east_width / $site) * $site}]
set die_width [expr {ceil((2 * $margin_x + $columns + $east_width) / $site) * $site}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]
set ::vfe_top_rows [list $south_row $north_row]
puts [format "Outline: top cells %.0f um2 as placement starts (%.0f um2 as synthesized), partitions %.2f x %.2f um, east strip %.2f um, die %.2f x %.2f um, rows at %.2f and %.2f um" \
  $top_cells $synthesized_cells $width $height $east_width $die_width $die_height $south_row $north_row]
