# Highlights and labels are drawn only by the GUI, so the script runs itself
# again inside a GUI session that stays offscreen and returns when done.
if {![gui::enabled]} {
  gui::show [list source [info script]] false
  exit
}

package require json

set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set build_dir $::env(FLOW_BUILD)
set stage $::env(IMAGE_STAGE)

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef $lef_dir/$master.lef
}
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set channel [open $build_dir/floorplan.json]
set regions [dict get [json::json2dict [read $channel]] regions]
close $channel

# colours
# Each kind of region, and the SRAMs, get one of the GUI's fixed highlight
# groups. The legend is written in the colour of the group, with the blue
# lightened so that it can be read on black.
set legend {
  west_interface      3  #ff00ff "west interface"
  lane_corridor       1  #ffff00 "lane corridor"
  west_logic          2  #00ffff "west logic"
  multiplier_channel  0  #00ff00 "multiplier channel"
  middle_band         8  #ffa500 "middle band"
  corner_turn_channel 4  #ff0000 "corner-turn channel"
  center_channel      12 #ffc0cb "center channel"
  east_edge           10 #bfff00 "east edge"
  sram                7  #4040ff "SRAM"
}
set groups {}
foreach {kind group color text} $legend {
  dict set groups $kind $group
}
set present [dict create sram 1]
dict for {name box} $regions {
  dict set present [regsub {_[LR]$} $name ""] 1
}

# region shades
# Each region of the floorplan becomes a region of this session's database
# only, since the GUI can highlight a region but not a bare rectangle.
dict for {name box} $regions {
  set kind [regsub {_[LR]$} $name ""]
  if {![dict exists $groups $kind]} {
    error "region $name of the floorplan has no colour"
  }
  set region [odb::dbRegion_create $block floorplan_$name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  if {[select -type Region -name floorplan_$name -highlight [dict get $groups $kind]] != 1} {
    error "region floorplan_$name cannot be highlighted"
  }
}
gui::clear_selections

# cells by region
set counts {}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    gui::highlight_inst [$inst getName] [dict get $groups sram]
    continue
  }
  if {[$master getType] != "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set found ""
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set found $name
      break
    }
  }
  if {$found == ""} {
    incr outside
    continue
  }
  gui::highlight_inst [$inst getName] [dict get $groups [regsub {_[LR]$} $found ""]]
  dict incr counts $found
}
dict for {name count} $counts {
  puts [format "%-22s %6d cells" $name $count]
}
puts "outside every region: $outside cells"

# display
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color #ffffff1c
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# labels
# Label sizes are in pixels, so the labels are drawn again for each width.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set legend_height [expr {0.16 * $die_y1}]
proc draw_labels {text_size} {
  global block dbu legend present die_x1 legend_height
  gui::clear_labels

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {bank(\d)} $name -> bank]} {
      set text "bank $bank"
    } elseif {[regexp {frame(\d)} $name -> frame]} {
      set text "frame $frame"
    } elseif {[regexp {coef_(row|col)\.u_(lo|hi)} $name -> pass half]} {
      set text "$pass coef $half"
    } elseif {[regexp {coef_(row|col)\.g_whole\.u_mem} $name -> pass]} {
      set text "$pass coef"
    } else {
      set text $name
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size $text_size $text
  }

  set index 0
  foreach {kind group color text} $legend {
    if {![dict exists $present $kind]} {
      continue
    }
    set x [expr {$die_x1 * (0.02 + 0.33 * ($index % 3))}]
    set y [expr {-$legend_height * (0.2 + 0.3 * ($index / 3))}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size $text_size "\u25a0 $text"
    incr index
  }
}

set area [list 0 [expr {-$legend_height}] $die_x1 $die_y1]
draw_labels 36
save_image -area $area -width 2400 $build_dir/$stage.png
draw_labels 13
save_image -area $area -width 800 $build_dir/${stage}_small.png
