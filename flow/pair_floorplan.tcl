source [file join [file dirname [info script]] pair_setup.tcl]

read_verilog $::env(PAIR_NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Synthesis buffered scan_en ahead of any placement, and those buffers only
# lengthen the wires once the blocks have places.
remove_buffers

# outline
# u_lane0 sits on the south margin and u_lane1 directly on top of it, both
# unturned, so that the north lane pins of one touch the south lane pins of
# the other.
set lane0 [$block findInst u_lane0]
set lane1 [$block findInst u_lane1]
set master [$lane0 getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {2 * $block_height + 2 * $margin_y}]
puts [format "block %.2f x %.2f um, pair %.2f x %.2f um" $block_width $block_height $die_width $die_height]

# the rows stop one row short of the die edge, so that the outer rails stay
# inside the die
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# blocks
place_macro -macro_name u_lane0 -location [list $margin_x $margin_y] -orientation R0 -exact
place_macro -macro_name u_lane1 -location [list $margin_x [expr {$margin_y + $block_height}]] -orientation R0 -exact
foreach inst [list $lane0 $lane1] {
  $inst setPlacementStatus FIRM
}
set box0 [$lane0 getBBox]
set box1 [$lane1 getBBox]
if {[$box0 yMax] != [$box1 yMin] || [$box0 xMin] != [$box1 xMin] || [$lane0 getOrient] != [$lane1 getOrient]} {
  error "u_lane1 does not abut u_lane0 from the north"
}

# Each lane bit must leave u_lane0 through a pin that touches u_lane1's pin
# of the same bit, on the same layer and across the same width.
set abutted [abutted_nets]
foreach net $abutted {
  set boxes {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$net getITerms]] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $boxes south north
  if {[lindex $south 0] != [lindex $north 0] || [lindex $south 2] != [lindex $north 2] || [lindex $south 3] != [lindex $north 1]} {
    error "lane net [$net getName]: pins at {$south} and {$north} do not abut"
  }
}
if {[llength $abutted] != 76} {
  error "[llength $abutted] lane nets join the blocks, not 76"
}

lassign $block_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# Every port lies on the die edge facing the block pin that it serves, at the
# same offset along that edge and on the same layer, so that its buffer sits
# in the margin on a straight wire. A port shared by both blocks lies midway
# between their two pins.
proc block_pin_side {iterm} {
  set inst [$iterm getInst]
  set inst_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  if {[$pin_box xMin] == [$inst_box xMin]} {
    return [list west $x $y $layer]
  } elseif {[$pin_box xMax] == [$inst_box xMax]} {
    return [list east $x $y $layer]
  } elseif {[$pin_box yMin] == [$inst_box yMin]} {
    return [list south $x $y $layer]
  } elseif {[$pin_box yMax] == [$inst_box yMax]} {
    return [list north $x $y $layer]
  }
  error "pin [[$iterm getMTerm] getName] of [$inst getName] is not on its edge"
}

set die_x1 [expr {round($die_width * $dbu)}]
set die_y1 [expr {round($die_height * $dbu)}]
set used {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set sides {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] == $master} {
      lappend sides [block_pin_side $iterm]
    }
  }
  if {[llength $sides] == 0} {
    error "port [$bterm getName] reaches no block"
  }
  if {[llength [lsort -unique [lmap side $sides {lindex $side 0}]]] != 1} {
    error "port [$bterm getName] reaches block pins on different edges"
  }
  set side [lindex $sides 0 0]
  set layer [lindex $sides 0 3]
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $sides {lindex $pin 1}]] / double([llength $sides]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $sides {lindex $pin 2}]] / double([llength $sides]))}]
  switch $side {
    west {set x 0}
    east {set x $die_x1}
    south {set y 0}
    north {set y $die_y1}
  }
  if {[dict exists $used "$x $y"]} {
    error "ports [dict get $used "$x $y"] and [$bterm getName] fall on one place"
  }
  dict set used "$x $y" [$bterm getName]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
puts "[dict size $used] ports placed, [llength $abutted] lane nets abutted"

save_stage 1_floorplan
