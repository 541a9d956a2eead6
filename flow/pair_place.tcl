source [file join [file dirname [info script]] pair_setup.tcl]
load_stage 2_pdn
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Cells placed by hand go to the site and row nearest to the point asked for.
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $row_x]
    }
  }
  lassign $best distance row row_x
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + (($row_x - [$box xMin]) / $site) * $site}] [$box yMin]
}

proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_cell $inst $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input_net
  # A net named as its driver would read as that cell's pins in the SPEF.
  set output_net [odb::dbNet_create $block ${name}_output]
  [$inst findITerm X] connect $output_net
  return $inst
}

# clock trees
# Each clock enters at the pin midway between the two blocks' clock pins. A
# root buffer at that height drives one branch buffer beside each block's
# pin, on wires of equal length, so both blocks get the clock with equal
# delay.
set clock_cells {}
foreach clock {clk cfg_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    lappend sinks $iterm
  }
  if {[llength $sinks] != 2} {
    error "$clock reaches [llength $sinks] pins, not the two blocks"
  }
  set port_box [$port getBBox]
  set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set root [add_buffer ${clock}_root $clock_buffer [expr {$margin_x / 4}] $root_y $port_net]
  foreach iterm $sinks {
    $iterm disconnect
  }
  [$root findITerm A] connect $port_net
  set root_net [[$root findITerm X] getNet]
  lappend clock_cells $root
  foreach iterm $sinks {
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set branch [add_buffer ${clock}_[[$iterm getInst] getName] $clock_buffer [expr {$margin_x / 2}] $pin_y $root_net]
    $iterm connect [[$branch findITerm X] getNet]
    lappend clock_cells $branch
  }
}
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# antenna diodes
# The block's abstract has no antenna areas, so the router cannot see long
# wires into the blocks' gates. A diode sits beside every block input and
# beside every gate that a block drives, except on the abutted lanes.
set abutted [lmap net [abutted_nets] {$net getName}]
set diode_master [$db findMaster sg13g2_antennanp]
set index 0
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $abutted [$net getName]] >= 0} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] != $inst} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master pair_antenna_$index]
      place_cell $diode [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr index
    }
  }
}
puts "$index antenna diodes"
global_connect
detailed_placement
check_placement -verbose
check_supplies

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 3_place
