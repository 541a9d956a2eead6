source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Every Metal5 strap lies in the middle of a row, clear of the rails, and the
# rails join the grid only through via stacks under the TopMetal1 straps. A
# strap on top of a rail would take a via array along its whole length, which
# closes Metal2 to Metal4 to routing under it. The TopMetal1 straps are the
# block's supply pins. TopMetal2 stays free for the chip's own straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set metal5_offset [expr {4.5 * $row_height}]
set metal5_spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset $metal5_offset -spacing $metal5_spacing

# The TopMetal1 pitch is trimmed so that one pair of straps lies on the middle
# of the center channel and one on the middle of the rows at the east edge. Those rows are
# too narrow for a pair to reach them by chance, and their rails have no other
# way up.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set sram_x {}
foreach inst [sram_instances] {
  lappend sram_x [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set sram_x [lsort -real -unique $sram_x]
set center_x [expr {([lindex $sram_x 1] + [lindex $sram_x 2]) / 2.0}]
set east_x [expr {([lindex $sram_x 3] + $macro_halo + $core_x1) / 2.0}]
set pair_spacing 8.0
set pair_width [expr {2 * $topmetal1_strap_width + $pair_spacing}]
set pitch_count [expr {max(1, round(($east_x - $center_x) / $topmetal1_strap_pitch))}]
set topmetal1_pitch [expr {round(($east_x - $center_x) / $pitch_count / 0.01) * 0.01}]
set topmetal1_offset [expr {round(fmod($center_x - $core_x0 - $pair_width / 2.0, $topmetal1_pitch) / 0.01) * 0.01}]
puts "TopMetal1 straps: pitch $topmetal1_pitch um, offset $topmetal1_offset um"
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -spacing $pair_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grids
# VDDARRAY! covers only part of each SRAM's height, so the Metal5 straps of
# every SRAM start from the middle of that band in its own orientation; a
# pitch shared by all SRAMs misses the band of one SRAM in each pair.
proc pin_band {inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  return [list [$box yMin] [$box yMax]]
}

set index 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lassign [pin_band $inst VDDARRAY!] band_y0 band_y1
  set center [expr {($band_y0 + $band_y1) / 2.0 / $dbu}]
  set inst_y0 [expr {[$box yMin] / double($dbu)}]
  set offset [expr {round(fmod($center - $inst_y0 - $sram_strap_width / 2.0, $sram_strap_pitch) / 0.01) * 0.01}]
  # netlists differ in how they escape brackets, so every run of other
  # characters in the name matches anything
  set pattern "^[regsub -all {[^[:alnum:]_]+} [$inst getName] {.+}]\$"
  define_pdn_grid -name sram_$index -macro -instances $pattern -grid_over_boundary -starts_with POWER -halo [expr {$macro_halo / 2}]
  add_pdn_stripe -grid sram_$index -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $offset
  add_pdn_connect -grid sram_$index -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$index -layers {Metal5 TopMetal1}
  incr index
}

pdngen
check_supplies -floorplanning

# straps over each supply band
# Every SRAM must have a VDD strap over its VDD! and its VDDARRAY! band and a
# VSS strap over VSS!, each joined by vias to the pins below.
proc count_straps {inst pin_name net_name} {
  set box [$inst getBBox]
  lassign [pin_band $inst $pin_name] band_y0 band_y1
  set count 0
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] != "Metal5"} {
        continue
      }
      set overlap [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
      if {2 * $overlap >= [$box xMax] - [$box xMin] && [$shape yMin] >= $band_y0 && [$shape yMax] <= $band_y1} {
        incr count
      }
    }
  }
  return $count
}

set missing 0
foreach inst [sram_instances] {
  set counts {}
  foreach {pin_name net_name} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set count [count_straps $inst $pin_name $net_name]
    lappend counts "$pin_name $count"
    if {$count == 0} {
      incr missing
    }
  }
  puts "straps over [$inst getName] ([$inst getOrient]): [join $counts {, }]"
}
if {$missing > 0} {
  error "$missing sram supply bands have no Metal5 strap"
}

# feed points
# The block is fed where a chip's TopMetal2 straps cross its TopMetal1 pins.
# Those straps run east to west in pairs, one pair for each chip_strap_pitch,
# VDD a quarter pitch above the core's south edge and VSS three quarters.
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set out [open $build_dir/feed_points.toml w]
puts $out "\[power\]"
foreach net_name {VDD VSS} quarter {0.25 0.75} {
  set strap_x {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] == "TopMetal1"} {
        lappend strap_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  foreach x [lsort -real -unique $strap_x] {
    for {set y [expr {$core_y0 + $quarter * $chip_strap_pitch}]} {$y < $core_y1} {set y [expr {$y + $chip_strap_pitch}]} {
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  puts "feed points of $net_name: [llength $points]"
}
close $out

save_stage 2_pdn
