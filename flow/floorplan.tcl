source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# outline from the netlist
# Flops are counted at the size of their scan twins, since the swap comes after the floorplan.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
} elseif {[info exists core_size]} {
  # a part that takes over the outline of another (the 130 MHz grade)
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $sram_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_target * $core_aspect) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_height / $core_aspect / $site_width) * $site_width}]
}
lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "cell area %.0f um2 after scan, sram area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / $core_width / $core_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# sram columns
# Each column holds, south to north, a coefficient pair around the multiplier
# channel and a corner-turn pair around its capture channel. The lower SRAM of
# each pair is mirrored so that the pins of both face the channel between them.
# The outer SRAMs sit flush with the core edge, since a strip below a halo there
# would hold only stray cells.
set sram_width 784.48
set short_height 64.36
set tall_height 191.34
set column_r_x0 [expr {$core_x1 - $east_edge_width - $sram_width}]
set column_l_x0 [expr {$column_r_x0 - $center_channel - $sram_width}]
set coef_lo_y $core_y0
set coef_hi_y [expr {$coef_lo_y + $short_height + $multiplier_channel}]
if {$sram_stack eq "four"} {
  # one coefficient SRAM at the south edge with its pins facing north, and
  # one frame SRAM at the north edge with its pins facing south
  set frame_height 336.46
  set frame_y [expr {$core_y1 - $frame_height}]
  set middle_band [expr {$frame_y - $coef_hi_y}]
} else {
  set bank_hi_y [expr {$core_y1 - $tall_height}]
  set bank_lo_y [expr {$bank_hi_y - $corner_turn_channel - $tall_height}]
  set middle_band [expr {$bank_lo_y - $coef_hi_y - $short_height}]
}
if {$middle_band < 2 * $macro_halo + 40.0} {
  error "core too short for the sram columns: middle band $middle_band um"
}
if {$column_l_x0 - $core_x0 < [lindex $lane_corridor 1] + $macro_halo} {
  error "core too narrow for the sram columns: column L starts at [expr {$column_l_x0 - $core_x0}] um"
}

# Each SRAM is found by its master and by the words of its instance path
# (row or col with lo or hi, or the bank or frame number), so that the
# wrapper names may change inside the passes.
proc sram_slot {inst} {
  set name [$inst getName]
  set words [split [string trim [regsub -all {[^[:alnum:]]+} $name " "]] " "]
  set master [[$inst getMaster] getName]
  if {$master == "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    if {[regexp {bank\D*(\d)} $name -> bank]} {
      return "bank$bank"
    }
  } elseif {$master == "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    if {[regexp {frame\D*(\d)} $name -> frame]} {
      return "frame$frame"
    }
  } elseif {$::sram_stack eq "four"} {
    foreach pass {row col} {
      if {[lsearch -exact $words $pass] >= 0} {
        return "${pass}coef"
      }
    }
  } else {
    foreach pass {row col} {
      foreach half {lo hi} {
        if {[lsearch -exact $words $pass] >= 0 && [lsearch -exact $words $half] >= 0} {
          return "$pass$half"
        }
      }
    }
  }
  error "sram [$inst getName] fits no slot of the floorplan"
}

if {$sram_stack eq "four"} {
  set sram_slots [list \
    rowcoef $column_l_x0 $coef_lo_y MX \
    frame0 $column_l_x0 $frame_y R0 \
    colcoef $column_r_x0 $coef_lo_y MX \
    frame1 $column_r_x0 $frame_y R0]
} else {
  set sram_slots [list \
    rowlo $column_l_x0 $coef_lo_y MX \
    rowhi $column_l_x0 $coef_hi_y R0 \
    bank0 $column_l_x0 $bank_lo_y MX \
    bank1 $column_l_x0 $bank_hi_y R0 \
    collo $column_r_x0 $coef_lo_y MX \
    colhi $column_r_x0 $coef_hi_y R0 \
    bank2 $column_r_x0 $bank_lo_y MX \
    bank3 $column_r_x0 $bank_hi_y R0]
}
set srams [sram_instances]
if {[llength $srams] != [llength $sram_slots] / 4} {
  error "expected [expr {[llength $sram_slots] / 4}] srams, found [llength $srams]"
}
foreach {slot x y orient} $sram_slots {
  set matches {}
  foreach inst $srams {
    if {[sram_slot $inst] == $slot} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "slot $slot holds [llength $matches] srams"
  }
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [[lindex $matches 0] getName] -location [list $x $y] -orientation $orient -exact
}

check_macros

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $srams {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# lane pins
# Bit i of a north port lies at the x of bit i of the south port, on the same
# layer, so that stacked copies join pin to pin.
set lane_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend lane_pins "data\[[expr {16 * $lane + $bit}]\]"
  }
  foreach name {valid first last} {
    lappend lane_pins "$name\[$lane\]"
  }
}
lassign $lane_corridor corridor_x0 corridor_x1
set lane_step [expr {($corridor_x1 - $corridor_x0) / [llength $lane_pins]}]
set die_y1 [expr {$core_y1 + $margin_y}]
set index 0
foreach suffix $lane_pins {
  set x [expr {$core_x0 + $corridor_x0 + ($index + 0.5) * $lane_step}]
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name lane_s_$suffix -layer Metal4 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name lane_n_$suffix -layer Metal4 -location [list $x $die_y1] -force_to_die_boundary
  incr index
}

# west and east pins
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set die_x1 [expr {$core_x1 + $margin_x}]
set middle_y [expr {round(($core_y0 + $core_y1) / 2.0 / 0.42) * 0.42}]
set west_south [concat [bus_bits scan_in 8] scan_en scan_mode cfg_rst_n rst_n cfg_clk]
set west_north [concat cfg_req cfg_we [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32] cfg_ack [bus_bits cfg_rdata 32] [bus_bits scan_out 8]]
place_pin -pin_name clk -layer Metal3 -location [list 0 $middle_y] -force_to_die_boundary
set index 1
foreach name [lreverse $west_south] {
  place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {$middle_y - $index * $pin_pitch}]] -force_to_die_boundary
  incr index
}
set index 1
foreach name $west_north {
  place_pin -pin_name $name -layer Metal3 -location [list 0 [expr {$middle_y + $index * $pin_pitch}]] -force_to_die_boundary
  incr index
}
set east [concat m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser [bus_bits m_axis_tdata 16]]
set index [expr {-[llength $east] / 2}]
foreach name $east {
  place_pin -pin_name $name -layer Metal3 -location [list $die_x1 [expr {$middle_y + $index * $pin_pitch}]] -force_to_die_boundary
  incr index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

# lane fences
# The lane 0 input register goes to the south end of the corridor and the
# feedthrough register to its middle, so that each half of the crossing is
# about half the height of the block.
proc port_flops {bterm} {
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend flops $inst
      } elseif {[llength [$inst getITerms]] <= 4 && [string match "sg13g2_buf*" [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}
set lane0_flops {}
set feedthrough_flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane_s_(data|valid|first|last)\[(\d+)\]$} [$bterm getName] -> kind bit]} {
    continue
  }
  set lane [expr {$kind == "data" ? $bit / 16 : $bit}]
  foreach flop [port_flops $bterm] {
    if {$lane == 0} {
      lappend lane0_flops $flop
    } else {
      lappend feedthrough_flops $flop
    }
  }
}
puts "lane 0 input flops [llength $lane0_flops], feedthrough flops [llength $feedthrough_flops]"
proc make_fence {name x0 y0 x1 y1 insts} {
  set dbu [[ord::get_db_block] getDefUnits]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
set fence_height 60.48
if {[llength $lane0_flops] > 0} {
  make_fence lane_input [expr {$core_x0 + $corridor_x0}] $core_y0 \
    [expr {$core_x0 + $corridor_x1}] [expr {$core_y0 + $fence_height}] $lane0_flops
}
if {[llength $feedthrough_flops] > 0} {
  set fence_y0 [expr {$core_y0 + round(($middle_y - $core_y0 - $fence_height / 2) / $row_height) * $row_height}]
  make_fence lane_feedthrough [expr {$core_x0 + $corridor_x0}] $fence_y0 \
    [expr {$core_x0 + $corridor_x1}] [expr {$fence_y0 + $fence_height}] $feedthrough_flops
}

# output fence
# The registers that drive the east stream ports sit at the east edge, beside
# their pins, so that the port paths do not depend on where the column pass is
# placed.
proc port_driver {bterm} {
  set net [$bterm getNet]
  while {$net != "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set output_flops {}
foreach bterm [$block getBTerms] {
  if {[string match "m_axis_t*" [$bterm getName]] && [$bterm getIoType] == "OUTPUT"} {
    set flop [port_driver $bterm]
    if {$flop == "NULL"} {
      error "output [$bterm getName] is not driven by a register"
    }
    lappend output_flops $flop
  }
}
puts "east output flops [llength $output_flops]"
set east_x0 [expr {$core_x1 - $east_edge_width + $macro_halo}]
set east_y0 [expr {$core_y0 + round(($middle_y - $core_y0 - $fence_height / 2) / $row_height) * $row_height}]
make_fence stream_output $east_x0 $east_y0 $core_x1 [expr {$east_y0 + $fence_height}] $output_flops

# regions for the utilization report
set column_l_x1 [expr {$column_l_x0 + $sram_width}]
set column_r_x1 [expr {$column_r_x0 + $sram_width}]
if {$sram_stack eq "four"} {
  # the multiplier channel is counted from the coefficient SRAM's edge, and
  # the middle band takes the rest up to the frame SRAM
  set band_edges [list $core_y0 [expr {$coef_lo_y + $short_height}] $coef_hi_y $frame_y $core_y1]
  set bands {multiplier_channel 1 middle_band 2}
} else {
  set band_edges [list $core_y0 [expr {$coef_lo_y + $short_height}] $coef_hi_y \
    [expr {$coef_hi_y + $short_height}] $bank_lo_y [expr {$bank_lo_y + $tall_height}] $bank_hi_y $core_y1]
  set bands {multiplier_channel 1 middle_band 3 corner_turn_channel 5}
}
set regions [list \
  west_interface $core_x0 $core_y0 [expr {$core_x0 + $corridor_x0}] $core_y1 \
  lane_corridor [expr {$core_x0 + $corridor_x0}] $core_y0 [expr {$core_x0 + $corridor_x1}] $core_y1 \
  west_logic [expr {$core_x0 + $corridor_x1}] $core_y0 $column_l_x0 $core_y1 \
  center_channel $column_l_x1 $core_y0 $column_r_x0 $core_y1 \
  east_edge $column_r_x1 $core_y0 $core_x1 $core_y1]
foreach {column x0 x1} [list L $column_l_x0 $column_l_x1 R $column_r_x0 $column_r_x1] {
  foreach {band index} $bands {
    lappend regions ${band}_$column $x0 [lindex $band_edges $index] $x1 [lindex $band_edges [expr {$index + 1}]]
  }
}
set out [open $build_dir/floorplan.json w]
puts $out "{"
puts $out [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "  \"halo\": %.3f," $macro_halo]
puts $out "  \"regions\": {"
set lines {}
foreach {name x0 y0 x1 y1} $regions {
  lappend lines [format "    \"%s\": \[%.3f, %.3f, %.3f, %.3f\]" $name $x0 $y0 $x1 $y1]
}
puts $out [join $lines ",\n"]
puts $out "  }"
puts $out "}"
close $out

save_stage 1_floorplan
