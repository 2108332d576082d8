# Pictures of a routed level for the run records: the layout, a corner in detail, placement density
# and the clock tree (openroad with QT_QPA_PLATFORM=offscreen)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The reserved Metal5 tracks are routing blockages up to the detailed route, and the finish stage
# drops them from the database. They are drawn again from the routed stage's DEF.
proc read_blockages {def_file layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set source [open $def_file]
  set count 0
  while {[gets $source line] >= 0} {
    if {[regexp "^\\s*- LAYER $layer_name RECT \\( (\\d+) (\\d+) \\) \\( (\\d+) (\\d+) \\)" $line -> x0 y0 x1 y1]} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr count
    }
  }
  close $source
  return $count
}
set reserved [read_blockages $::env(RESERVED_DEF) Metal5]
puts "Reserved Metal5 tracks drawn: $reserved"
if {$reserved == 0} {
  error "no Metal5 blockages in $::env(RESERVED_DEF)"
}

# A partition is an abstract at the top, so its SRAMs are placed into the picture from the
# partition's own DEF, at each copy's location and orientation. They are drawn, never written.
proc place_partition_srams {def_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set srams {}
  set source [open $def_file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
      lappend srams [list $name $master $x $y $orient]
    }
    if {[string match "END COMPONENTS*" $line]} break
  }
  close $source

  # The partitions and SRAMs are only mirrored or turned by 180 degrees, so an orientation is a
  # sign on each axis.
  set signs {R0 {1 1} R180 {-1 -1} MY {-1 1} MX {1 -1}}
  set orients {{1 1} R0 {-1 -1} R180 {-1 1} MY {1 -1} MX}
  set def_orients {N R0 S R180 FN MY FS MX}
  set placed 0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getType] ne "BLOCK"} continue
    set partition_box [[$partition getMaster] getPlacementBoundary]
    lassign [dict get $signs [$partition getOrient]] flip_x flip_y
    lassign [$partition getLocation] origin_x origin_y
    foreach sram $srams {
      lassign $sram name master_name x y orient
      set master [$db findMaster $master_name]
      set x_min [expr {$flip_x > 0 ? $x : [$partition_box dx] - $x - [$master getWidth]}]
      set y_min [expr {$flip_y > 0 ? $y : [$partition_box dy] - $y - [$master getHeight]}]
      lassign [dict get $signs [dict get $def_orients $orient]] sram_x sram_y
      set inst [odb::dbInst_create $block $master "[$partition getName]/[string map {\\ {}} $name]"]
      $inst setOrient [dict get $orients [list [expr {$sram_x * $flip_x}] [expr {$sram_y * $flip_y}]]]
      $inst setLocation [expr {$origin_x + $x_min}] [expr {$origin_y + $y_min}]
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  return $placed
}
if {[info exists ::env(PARTITION_DEF)] && $::env(PARTITION_DEF) ne ""} {
  puts "Partition SRAMs drawn: [place_partition_srams $::env(PARTITION_DEF)]"
}

set width_px $::env(PICTURE_WIDTH)
set folder $::env(PICTURE_FOLDER)
set level [$block getName]

proc show_only {patterns} {
  gui::set_display_controls "*" visible false
  foreach pattern $patterns {
    gui::set_display_controls $pattern visible true
  }
}

# registers of each block in a colour of their own
proc highlight_blocks {} {
  set group 0
  foreach prefix $::env(PICTURE_BLOCKS) {
    select -type Inst -name "${prefix}*" -highlight $group
    incr group
  }
  gui::clear_selections
}

proc draw_pictures {} {
  global width_px folder level
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # layout, cells and macros without the signal wires
  show_only {"Layers/*" "Instances/*" "Shape Types/Pins" "Shape Types/Pin Names" "Blockages/Routing"
    "Nets/Signal" "Nets/Clock" "Misc/Instances/Names" "Misc/Labels" "Misc/Scale bar" "Misc/Highlight selected"}
  gui::set_display_controls "Instances/Physical/*" visible false
  highlight_blocks
  save_image -width $width_px $folder/${level}_layout.png

  # a corner in detail, with Metal5 and its reserved tracks over the dimmed lower layers
  gui::clear_highlights -1
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    gui::set_display_controls "Layers/$layer" color "#60606050"
  }
  save_image -width $width_px -area $::env(DETAIL_AREA) $folder/${level}_detail.png

  # placement density, without the fill cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
    }
  }
  show_only {"Instances/Macro" "Heat Maps/Placement Density" "Misc/Instances/Names" "Misc/Scale bar"}
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX $::env(DENSITY_GRID)
  gui::set_heatmap Placement GridY $::env(DENSITY_GRID)
  gui::set_heatmap Placement rebuild
  save_image -width $width_px $folder/${level}_density.png

  # clock tree in cyan, its buffers and gates in red, over the macros and the registers
  show_only {"Layers/*" "Instances/Macro" "Instances/StdCells/Sequential" "Nets/Clock" "Shape Types/Routing/*"
    "Misc/Instances/Names" "Misc/Scale bar" "Misc/Highlight selected"}
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" color "#40404040"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    gui::highlight_net [$net getName] 2
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        gui::highlight_inst [[$iterm getInst] getName] 4
      }
    }
  }
  save_image -width $width_px $folder/${level}_clock.png
}

gui::show "draw_pictures" false
