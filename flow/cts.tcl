source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(PNR_THREADS)
load_stage 6_dpl
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# estimates
# From here on wires are estimated from the extraction rules that sign-off
# uses, for every corner alike.
wire_values
predict_extraction $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
estimate_parasitics -placement

# port buffers
# Placement removes the buffers that synthesis left, those at the ports too,
# and every port that switches needs one between its pin and the logic.
buffer_ports -inputs -outputs

# clock gates at their loads
# The placer leaves each clock gate near its enable logic, which for the
# column buffer is 600 um from most of its flops. Each gate moves to the
# middle of its flops, so that its tree is shallow. Its enable has slack to spare.
proc gates_to_loads {gates} {
  foreach gate $gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] == $gate} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr count
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
gates_to_loads $gates
puts "clock gates moved to their loads: [llength $gates]"

# capture registers at the SRAM pins
# The placer pulls many corner-turn capture registers up to 900 um away,
# towards the column pass, which leaves the read path (about 1.3 ns after the
# SRAM's clock-to-output) to a long wire. Each register, with the buffers or
# inverters ahead of it, moves next to its output pin, just past the halo.
set row_height_dbu [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set moved 0
set capture_flops [dict create]
foreach sram [sram_instances] {
  set sram_box [$sram getBBox]
  foreach pin [$sram getITerms] {
    if {![string match "A_DOUT*" [[$pin getMTerm] getName]] || [$pin getNet] == "NULL"} {
      continue
    }
    set chain {}
    set net [$pin getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        set chain {}
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend chain $inst
      if {[[$inst getMaster] isSequential]} {
        break
      }
      if {[llength $chain] > 3} {
        set chain {}
        break
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
      set y [expr {[$sram_box yMin] - $halo_dbu - 2 * $row_height_dbu}]
    } else {
      set y [expr {[$sram_box yMax] + $halo_dbu + $row_height_dbu}]
    }
    foreach inst $chain {
      $inst setLocation $x $y
    }
    dict lappend capture_flops [$sram getName] [lindex $chain end]
    incr moved
  }
}
puts "sram capture registers moved to their pins: $moved"

# gates of the capture registers
# A capture register behind a clock gate of its own has just left the gate's
# first place, up to 900 um away, so its gate follows it to the SRAM pins.
if {$capture_gates_follow} {
  set capture_gates {}
  foreach gate $gates {
    foreach flops [dict values $capture_flops] {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[lsearch -exact $flops [$iterm getInst]] >= 0 && [lsearch -exact $capture_gates $gate] < 0} {
          lappend capture_gates $gate
        }
      }
    }
  }
  gates_to_loads $capture_gates
  puts "capture register gates moved to their registers: [llength $capture_gates]"
}
detailed_placement

# tree
# One tree for each clock, balanced across the clock gates. IHP's fanout
# limit of 8 binds the leaves too.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 {*}$tree_options
report_cts -out_file $build_dir/7_cts.rpt

# bank subtrees
# The 512 x 64 read leaves little beyond its clock-to-output at 130 MHz, and
# the tree puts a bank's clock pin behind some of its capture registers. Each
# bank gets trunk buffers, hung where its leaf buffer's parent was fed, that
# drive the bank's clock pin and new leaf buffers for its capture registers,
# eight to a leaf in order along the pins. The bank pin then comes one leaf
# buffer ahead of every capture register, which stay as deep as the other
# registers. Buffers that are left without loads are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc drop_unloaded {inst} {
  while {$inst != "NULL" && [string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
    set output [[$inst findITerm X] getNet]
    if {$output != "NULL" && [llength [$output getITerms]] > 1} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output != "NULL"} {
      odb::dbNet_destroy $output
    }
    set inst [net_driver $input]
  }
}

if {$bank_clock_subtree} {
  set db [ord::get_db]
  set trunk_master [$db findMaster sg13g2_buf_8]
  set leaf_master [$db findMaster sg13g2_buf_4]
  foreach sram [sram_instances] {
    if {[[$sram getMaster] getName] != "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      continue
    }
    regexp {bank\D*(\d)} [$sram getName] -> number
    set bank bank$number
    set clock_pin [$sram findITerm A_CLK]
    set bank_leaf [net_driver [$clock_pin getNet]]
    set parent [net_driver [[$bank_leaf findITerm A] getNet]]
    set source [[$parent findITerm A] getNet]
    $clock_pin disconnect
    drop_unloaded $bank_leaf
    lassign [[$clock_pin getBBox] xMin] pin_x

    # two trunks of four leaves each, so that no buffer drives more than
    # eight pins, and the bank pin on the trunk nearer to it
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
      [dict get $capture_flops [$sram getName]]]
    set half [expr {([llength $flops] + 1) / 2}]
    set nearest_distance inf
    foreach side {0 1} {
      set trunk [odb::dbInst_create $block $trunk_master ${bank}_clock_trunk_$side]
      set trunk_net [odb::dbNet_create $block ${bank}_clock_$side]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $source
      [$trunk findITerm X] connect $trunk_net
      set side_flops [lrange $flops [expr {$side * $half}] [expr {($side + 1) * $half - 1}]]
      set trunk_x 0
      set trunk_y 0
      set leaves 0
      for {set first 0} {$first < [llength $side_flops]} {incr first 8} {
        set group [lrange $side_flops $first [expr {$first + 7}]]
        set leaf [odb::dbInst_create $block $leaf_master ${bank}_clock_leaf_${side}_$leaves]
        set leaf_net [odb::dbNet_create $block ${bank}_clock_${side}_$leaves]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm X] connect $leaf_net
        set sum_x 0
        set sum_y 0
        set old_leaves {}
        foreach flop $group {
          set pin [$flop findITerm CLK]
          lappend old_leaves [net_driver [$pin getNet]]
          $pin disconnect
          $pin connect $leaf_net
          lassign [$flop getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set leaf_x [expr {$sum_x / [llength $group]}]
        set leaf_y [expr {$sum_y / [llength $group]}]
        $leaf setLocation $leaf_x $leaf_y
        $leaf setPlacementStatus PLACED
        foreach old [lsort -unique $old_leaves] {
          drop_unloaded $old
        }
        incr trunk_x $leaf_x
        incr trunk_y $leaf_y
        incr leaves
      }
      set trunk_x [expr {$trunk_x / $leaves}]
      $trunk setLocation $trunk_x [expr {$trunk_y / $leaves}]
      $trunk setPlacementStatus PLACED
      if {abs($trunk_x - $pin_x) < $nearest_distance} {
        set nearest_distance [expr {abs($trunk_x - $pin_x)}]
        set nearest_net $trunk_net
      }
    }
    $clock_pin connect $nearest_net
    puts "$bank: trunks on [$source getName], [llength $flops] capture registers, pin on [$nearest_net getName]"
  }
  detailed_placement
}

# trunk rule
# Every clock net above the leaves gets double width and spacing. The leaf
# nets stay on the default rule to keep pin access simple.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set upper 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match "*lgcp*" [$master getName]]))} {
      set upper 0
      break
    }
  }
  if {$upper && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "clock nets on the trunk rule: $trunk_count"

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency > $build_dir/7_cts_latency.rpt

# repair
# Hold into the SRAMs needs a margin. Hold at the fast corner is repaired
# after global routing, in a session that holds both corners.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
save_stage 7_cts
