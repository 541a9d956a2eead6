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
set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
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
puts "clock gates moved to their loads: [llength $gates]"

# capture registers at the SRAM pins
# The placer pulls many corner-turn capture registers up to 900 um away,
# towards the column pass, which leaves the read path (about 1.3 ns after the
# SRAM's clock-to-output) to a long wire. Each register, with the buffers or
# inverters ahead of it, moves next to its output pin, just past the halo.
set row_height_dbu [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set moved 0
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
    incr moved
  }
}
puts "sram capture registers moved to their pins: $moved"
detailed_placement

# tree
# One tree for each clock, balanced across the clock gates. IHP's fanout
# limit of 8 binds the leaves too.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr none \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 {*}$tree_options
report_cts -out_file $build_dir/7_cts.rpt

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
