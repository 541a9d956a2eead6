set step $::env(ECO1_STEP)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# timing at one corner of the patched layout, on the flow's extraction
if {$step == "fast"} {
  set build_dir $::env(FLOW_BUILD)
  source [file join [file dirname [info script]] libraries.tcl]
  set_thread_count $::env(PNR_THREADS)
  read_liberty $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::env(SRAM_MASTERS) {
    read_liberty $sram_lib_dir/${master}_fast_1p32V_m55C.lib
  }
  read_db $build_dir/11_eco1.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build_dir/11_eco1.spef
  report_worst_slack -min -digits 3 > $build_dir/11_eco1.fast.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $build_dir/11_eco1.fast.rpt
  exit
}

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(PNR_THREADS)
set block_name gangway_dcr

if {$step == "slow"} {
  read_db $build_dir/11_eco1.odb
  set ::clock_tree_built 1
  read_constraints
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/11_eco1.spef
  read_spef $build_dir/11_eco1.spef
  set report $build_dir/11_eco1.slow.rpt
  report_wns -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # limits and slack of every path through the new cells
  # The start layout met every limit, so a violation now comes from the patch
  # and stops the stage.
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  if {[regexp -line {^\s*(max slew|max capacitance|max fanout)} $limits]} {
    error "the patched layout breaks a limit:\n$limits"
  }
  set stream [open $report a]
  puts $stream "\nnew cell                         setup (ns)  hold (ns)"
  foreach pin [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] {
    set row [format "%-32s" [get_full_name $pin]]
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -through $pin -path_delay $delay] {get_property $path slack}]
      if {[llength $slacks] > 0} {
        append row [format " %10.3f" [tcl::mathfunc::min {*}$slacks]]
      } else {
        append row "    untimed"
      }
    }
    puts $stream $row
  }
  close $stream
  exit
}

# the patch
read_db $::env(ECO1_START)
set ::clock_tree_built 1
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# routes of the start layout, as the flow's global routing made them
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# registers by their RTL names
# The database escapes the brackets of bus bits, and synthesis appends the
# register's kind after a dollar sign.
proc rtl_name {name} {
  return [lindex [split [string map {\\ {}} $name] "\$"] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL"} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start layout"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  return [[[register $name] findITerm Q] getNet]
}

# registers reached from a gate's output through logic alone
proc reached_registers {inst} {
  set found [dict create]
  set seen [dict create]
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach gate $front {
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net == "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set target [$load getInst]
          set name [$target getName]
          if {[[$target getMaster] findMTerm CLK] != "NULL"} {
            dict set found [regsub {\[[0-9]+\]$} [rtl_name $name] ""] 1
          } elseif {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

set added {}
proc add_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst == "NULL"} {
    error "cell $name ($master) was not created"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# a new cell's output net takes the cell's name, apart from it in the netlist
proc add_net {name} {
  return [odb::dbNet_create $::block ${name}_net]
}

# drop counters hold at 0xFFFF
# The event reaches the count through a gate that passes it only while some
# bit is 0. The sticky status bit keeps the raw event.
foreach counter {malformed no_buffer abort} {
  set event [register_output u_frame_in.count_$counter]
  set count_loads {}
  foreach iterm [$event getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] findMTerm CLK] != "NULL"} {
      continue
    }
    set reached [reached_registers $load]
    if {$reached == [list u_regs.drop_$counter]} {
      lappend count_loads $iterm
    } elseif {[lsearch $reached u_regs.drop_$counter] >= 0} {
      error "[$load getName] feeds both the count and $reached"
    }
  }
  if {[llength $count_loads] == 0} {
    error "no gate of DROP count $counter reads its event"
  }
  puts "drop_$counter: event [$event getName] reaches the count through [llength $count_loads] gates"

  set parts {}
  for {set part 0} {$part < 4} {incr part} {
    set connections {}
    foreach pin {A B C D} offset {0 1 2 3} {
      lappend connections $pin [register_output "u_regs.drop_$counter\[[expr {4 * $part + $offset}]\]"]
    }
    set net [add_net eco1_drop_${counter}_part$part]
    add_cell sg13g2_nand4_1 eco1_drop_${counter}_part$part [concat $connections [list Y $net]]
    lappend parts $net
  }
  set full [add_net eco1_drop_${counter}_full]
  add_cell sg13g2_nor4_1 eco1_drop_${counter}_full [list A [lindex $parts 0] B [lindex $parts 1] \
    C [lindex $parts 2] D [lindex $parts 3] Y $full]
  set gated [add_net eco1_drop_${counter}_event]
  add_cell sg13g2_nor2b_1 eco1_drop_${counter}_event [list A $full B_N $event Y $gated]
  foreach iterm $count_loads {
    $iterm disconnect
    $iterm connect $gated
  }
}

# ID version 2
# A read of ID loads the response from the constant, which differs from
# version 1 only in bits 8 and 9. The response register reads it when a
# request is served (seen and settled, not yet acknowledged, no coefficient
# access under way), is a read, and has address 0.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [register_output "u_cfg_port.cmd_addr\[$bit\]"]
}
set address_low [add_net eco1_id_address_low]
add_cell sg13g2_nor4_1 eco1_id_address_low [list A [lindex $address 0] B [lindex $address 1] \
  C [lindex $address 2] D [lindex $address 3] Y $address_low]
set address_high [add_net eco1_id_address_high]
add_cell sg13g2_nor4_1 eco1_id_address_high [list A [lindex $address 4] B [lindex $address 5] \
  C [lindex $address 6] D [lindex $address 7] Y $address_high]
set waiting [add_net eco1_id_request_n]
add_cell sg13g2_nand2_1 eco1_id_request_n [list A [register_output u_regs.u_sync_req.q] \
  B [register_output u_regs.seen_low] Y $waiting]
set serve_read [add_net eco1_id_serve_read]
add_cell sg13g2_nor4_1 eco1_id_serve_read [list A $waiting B [register_output u_regs.ack_level] \
  C [register_output u_regs.coef_busy] D [register_output u_cfg_port.cmd_write] Y $serve_read]
set id_read [add_net eco1_id_read]
add_cell sg13g2_and3_1 eco1_id_read [list A $address_low B $address_high C $serve_read X $id_read]

foreach bit {8 9} master {sg13g2_nor2b_1 sg13g2_or2_1} {
  set data [[register "u_regs.resp_rdata\[$bit\]"] findITerm D]
  set old [$data getNet]
  set new [add_net eco1_resp_rdata_$bit]
  if {$bit == 8} {
    add_cell $master eco1_resp_rdata_$bit [list A $id_read B_N $old Y $new]
  } else {
    add_cell $master eco1_resp_rdata_$bit [list A $old B $id_read X $new]
  }
  $data disconnect
  $data connect $new
}
puts "cells added: [llength $added]"

# places
# Each new cell goes where fill cells of exactly its width stand, nearest to
# the mean of the cells that it connects, so that no start cell moves.
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_fence {x0 y0 x1 y1} {
  foreach fence $::fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
      return 1
    }
  }
  return 0
}

# fill cells by row, in order of x
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[lsearch $fill_cells [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

proc target_of {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer == $inst || [$peer getPlacementStatus] == "NONE"} {
        continue
      }
      set box [$peer getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set removed {}
foreach inst $added {
  lassign [target_of $inst] target_x target_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best {}
  set best_distance 1e30
  dict for {y fills} $fill_rows {
    if {abs($y + $height / 2.0 - $target_y) - $height > $best_distance} {
      continue
    }
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      set start_x [lindex $fills $first 0]
      set end_x $start_x
      for {set last $first} {$last < $count} {incr last} {
        lassign [lindex $fills $last] x w
        if {$x != $end_x} {
          break
        }
        set end_x [expr {$x + $w}]
        if {$end_x - $start_x >= $width} {
          break
        }
      }
      if {$last >= $count || $end_x - $start_x != $width} {
        continue
      }
      set distance [expr {abs($start_x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
      if {$distance < $best_distance && ![in_fence $start_x $y $end_x [expr {$y + $height}]]} {
        set best [list $y $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best == {}} {
    error "no room of width [expr {$width / double($dbu)}] um for [$inst getName]"
  }
  lassign $best y first last
  set fills [dict get $fill_rows $y]
  set first_fill [lindex $fills $first 2]
  $inst setOrient [$first_fill getOrient]
  $inst setLocation [lindex $fills $first 0] $y
  $inst setPlacementStatus PLACED
  foreach fill [lrange $fills $first $last] {
    lappend removed [[lindex $fill 2] getName]
    odb::dbInst_destroy [lindex $fill 2]
  }
  dict set fill_rows $y [lreplace $fills $first $last]
  puts [format "placed %s (%s) at %.2f %.2f um, %.1f um from the mean of its connections" [$inst getName] \
    [$master getName] [expr {[lindex $fills $first 0] / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$best_distance / double($dbu)}]]
}
puts "fill cells removed: [llength $removed]"
set stream [open $build_dir/11_eco1_removed.txt w]
puts $stream [join $removed \n]
close $stream

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
  if {[lsearch $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# routes
# Only nets with a new or moved pin lose their wires. Detailed routing then
# makes them again and leaves the rest as they are.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach bit {8 9} {
  set net [[[register "u_regs.resp_rdata\[$bit\]"] findITerm D] getNet]
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets rerouted: [dict size $touched]"
set stream [open $build_dir/11_eco1_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

global_route -end_incremental
detailed_route -output_drc $build_dir/11_eco1_drc.rpt -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build_dir/11_eco1_antennas.rpt

write_verilog -remove_cells $fill_cells $build_dir/11_eco1.v
write_db $build_dir/11_eco1.odb
write_def $build_dir/11_eco1.def
