# Partition clock pins against the top's registers, after the tree
# The tree builder balances each partition's clock pin by the insertion delay of its view. Once
# routed, the partitions' flops then came about 0.4 ns ahead of the top's own registers, which made
# 0.81 ns of skew through the hierarchy at the slow corner (route-top-6). Each partition's clock
# pin therefore gets buffers in front of it until its flops, at the pin's arrival plus the middle of
# the view's insertion range, reach the median arrival of the top's registers at the slow corner.
set block [ord::get_db_block]

proc view_insertion {lib_file} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set figures {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\[^(]*\\(\[^)]*\\)\[^\"]*\"(\[0-9.]+)" $text -> first]} {
      error "no $type in $lib_file"
    }
    lappend figures $first
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}
set partition_insertion [view_insertion [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
set top_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "is_clock"] {
  if {![string match u_branch* [get_full_name $pin]]} {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
}
set top_arrivals [lsort -real $top_arrivals]
set top_median [lindex $top_arrivals [expr {[llength $top_arrivals] / 2}]]
puts [format "Top registers on core_clk: %d, median clock arrival %.3f ns; partition insertion %.3f ns" \
  [llength $top_arrivals] $top_median $partition_insertion]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pin [get_pins $name/core_clk]
  for {set count 0} {$count < 8} {incr count} {
    set flops [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]
    if {$flops >= $top_median - 0.06} break
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
      -buffer_name clock_balance_${name}_$count -net_name clock_balance_${name}_$count]
    estimate_parasitics -placement
  }
  puts [format "Clock pin of %s: %d buffers, flops at %.3f ns" $name $count \
    [expr {[get_property $pin arrival_max_rise] + $partition_insertion}]]
}
detailed_placement
estimate_parasitics -placement
