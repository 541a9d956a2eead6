# Highlights and labels are drawn only by the GUI, so the script runs itself
# again inside a GUI session that stays offscreen and returns when done.
if {![gui::enabled]} {
  gui::show [list source [info script]] false
  exit
}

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

# changed nets and used spares
# Before detailed routing the changed nets have no wires, and the GUI draws
# them as flywires from pin to pin.
set stream [open $build_dir/11_eco2_nets.txt]
set nets [split [string trim [read $stream]] \n]
close $stream
set stream [open $build_dir/11_eco2_spares.txt]
set spares [lmap line [split [string trim [read $stream]] \n] {lrange $line 0 2}]
close $stream

set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach name $nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "no net $name in $stage"
  }
  # tie nets of whole clusters would only widen the view
  if {![string match "spare_*_low" $name]} {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  gui::highlight_net $name [expr {[string match "eco2_*" $name] ? 1 : 0}]
}
foreach spare $spares {
  lassign $spare gate master name
  gui::highlight_inst $name 4
}

# display
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Flywires only" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set margin [expr {20.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
foreach spare $spares {
  lassign $spare gate master name
  set box [[$block findInst $name] getBBox]
  add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 2}]] \
    -anchor "bottom left" -color white -size 10 $gate
}
save_image -area $area -width 1600 $build_dir/${stage}_changes.png
puts "picture of [llength $nets] changed nets and [llength $spares] spares in $area um"
