source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
load_stage 6_dpl
read_sdc $::env(SDC)
wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# floorplan from the sram columns
# Column L and column R are the two x ranges of the SRAMs. The multiplier
# channels lie between the 64 x 64 pairs, the corner-turn channels between
# the 512 x 64 pairs, and the middle band between the two kinds.
set column_edges {}
set coef_edges {}
set bank_edges {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  lappend column_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend coef_edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  } else {
    lappend bank_edges [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
  }
}
lassign [lsort -real -unique $column_edges] column_l_x0 column_l_x1 column_r_x0 column_r_x1
set coef_edges [lsort -real -unique $coef_edges]
set bank_edges [lsort -real -unique $bank_edges]
set multiplier_y [expr {([lindex $coef_edges 1] + [lindex $coef_edges 2]) / 2.0}]
set corner_turn_y [expr {([lindex $bank_edges 1] + [lindex $bank_edges 2]) / 2.0}]
set middle_band_y0 [lindex $coef_edges end]
set middle_band_y1 [lindex $bank_edges 0]
set center_x [expr {($column_l_x1 + $column_r_x0) / 2.0}]

set die [$block getDieArea]
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
if {$trunk_y < $middle_band_y0 || $trunk_y > $middle_band_y1} {
  error "the clk pin at y $trunk_y um is outside the middle band ($middle_band_y0 to $middle_band_y1 um)"
}
puts [format "columns %.1f-%.1f and %.1f-%.1f um, channels at y %.1f and %.1f um, middle band %.1f-%.1f um" \
  $column_l_x0 $column_l_x1 $column_r_x0 $column_r_x1 $multiplier_y $corner_turn_y $middle_band_y0 $middle_band_y1]

# sinks of clk by branch
# Each flop, clock gate and SRAM clock pin on the clk net goes to the branch
# of the region that holds it. The channels between the SRAMs open only at
# their ends, so column sinks south of the middle band are fed from the
# center channel at the multiplier channels' height, and those north of it
# at the corner-turn channels' height.
proc branch_of {x y} {
  global column_l_x0 column_l_x1 column_r_x0 center_x middle_band_y0 middle_band_y1 trunk_y
  if {$x < $column_l_x0} {
    return west
  }
  if {$x < $column_l_x1 && $y >= $middle_band_y0 && $y <= $middle_band_y1} {
    return middle_l
  }
  if {$x >= $column_r_x0 && $y >= $middle_band_y0 && $y <= $middle_band_y1} {
    return east
  }
  if {$y < $trunk_y} {
    return south
  }
  return north
}

set clock_net [$clock_port getNet]
set branch_sinks [dict create west {} middle_l {} south {} north {} east {}]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match "sg13g2_*lgcp*" [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend branch_sinks [branch_of $x $y] $iterm
}
foreach branch [dict keys $branch_sinks] {
  puts "branch $branch: [llength [dict get $branch_sinks $branch]] sinks"
}

# trunk and branch buffers
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# The trunk runs along the middle band from the pin to the die center, with a
# buffer every trunk_step um. The hub at the die center feeds the west half
# and middle band L directly, and the east half through a spine buffer in the
# center channel that feeds the channel mouths and middle band R.
set trunk_master sg13g2_buf_16
set trunk_step 240.0
set trunk_nets [list $clock_net]
set trunk_taps {}
set net $clock_net
set x 15.0
set index 0
while {$x < $die_center_x - $trunk_step / 2} {
  set net [add_clock_buffer clock_trunk_$index $trunk_master $x $trunk_y $net]
  lappend trunk_nets $net
  lappend trunk_taps $x $net
  set x [expr {$x + $trunk_step}]
  incr index
}
set hub_net [add_clock_buffer clock_hub $trunk_master $die_center_x $trunk_y $net]
lappend trunk_nets $hub_net
lappend trunk_taps $die_center_x $hub_net
set spine_net [add_clock_buffer clock_spine $trunk_master $center_x $trunk_y $hub_net]
lappend trunk_nets $spine_net

set branch_places [list \
  west [expr {$column_l_x0 / 2.0}] $trunk_y $hub_net \
  middle_l [expr {($column_l_x0 + $column_l_x1) / 2.0}] $trunk_y $hub_net \
  south $center_x $multiplier_y $spine_net \
  north $center_x $corner_turn_y $spine_net \
  east [expr {($column_r_x0 + $column_r_x1) / 2.0}] $trunk_y $spine_net]
set branch_nets {}
foreach {branch x y source} $branch_places {
  set net [add_clock_buffer clock_branch_$branch $trunk_master $x $y $source]
  lappend trunk_nets $net
  lappend branch_nets [$net getName]
  foreach iterm [dict get $branch_sinks $branch] {
    $iterm disconnect
    $iterm connect $net
  }
}

# clock gates at their loads
# The placer leaves each clock gate near its enable logic, which for the
# column buffer is 600 um from most of its flops. Each gate moves to the
# middle of its flops, so that its tree is shallow; its enable has slack to spare.
foreach gate $gates {
  set sum_x 0.0
  set sum_y 0.0
  set loads [[[$gate findITerm GCLK] getNet] getITerms]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
  }
  set count [expr {[llength $loads] - 1}]
  lassign [$gate getLocation] gate_x gate_y
  set sum_x [expr {$sum_x - $gate_x}]
  set sum_y [expr {$sum_y - $gate_y}]
  $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# gate taps
# The gated trees are the deepest, so each clock gate takes its clock from
# the trunk buffer nearest to it, through a tap buffer of its group, instead
# of from a branch.
set gate_groups [dict create]
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / double($dbu)}]
  set nearest {}
  foreach {tap_x tap_net} $trunk_taps {
    set distance [expr {abs($tap_x - $gate_x)}]
    if {$nearest == {} || $distance < $nearest_distance} {
      set nearest $tap_net
      set nearest_distance $distance
    }
  }
  dict lappend gate_groups [$nearest getName] $gate
}
set tap_nets {}
set index 0
foreach tap_name [dict keys $gate_groups] {
  set group [dict get $gate_groups $tap_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $group {
    lassign [$gate getLocation] gate_x gate_y
    set sum_x [expr {$sum_x + $gate_x / double($dbu)}]
    set sum_y [expr {$sum_y + $gate_y / double($dbu)}]
  }
  set net [add_clock_buffer clock_gates_$index sg13g2_buf_8 \
    [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [$block findNet $tap_name]]
  foreach gate $group {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend tap_nets [$net getName]
  puts "gate tap $index on $tap_name: [llength $group] clock gates"
  incr index
}

# trunk rule
# The trunk and branch nets are hand-built, so the tree builder's own rules
# do not reach them.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
estimate_parasitics -placement

# subtrees
# Each branch, each gated clock and cfg_clk gets a tree of its own. IHP's
# fanout limit of 8 binds the leaves too.
set tree_nets [concat $branch_nets $tap_nets]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_skew 0.1 -no_insertion_delay
report_cts -out_file $build_dir/7_cts.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# balance
# The branches and the gated trees start at different depths. Delay cells go
# in front of each early tree until its mean arrival is within
# balance_tolerance of the latest tree's. The delays are the cells' own at the
# slow corner, and a cell is added only where the gap holds it whole.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match "sg13g2_*lgcp*" $master]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tree_roots {}
foreach name $branch_nets {
  lappend tree_roots [get_nets $name] [get_pins $name/A]
}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend tree_roots [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] \
    [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
set tree_sinks {}
foreach {net pin} $tree_roots {
  lappend tree_sinks [tree_sinks $net]
}

set balance_tolerance 0.08
set delay_cells {sg13g2_dlygate4sd3_1 0.59 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.16 sg13g2_buf_4 0.11}
set delay_count 0
for {set round 0} {$round < 10} {incr round} {
  set means {}
  foreach sinks $tree_sinks {
    lappend means [mean_arrival $sinks]
  }
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  foreach {net pin} $tree_roots mean $means {
    set gap [expr {$latest - $mean}]
    if {$gap <= $balance_tolerance} {
      continue
    }
    foreach {master delay} $delay_cells {
      if {$delay <= $gap} {
        insert_buffer -buffer_cell $master -load_pins $pin \
          -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count
        incr delay_count
        incr added
        break
      }
    }
  }
  puts [format "balance round %d: latest tree %.3f ns, %d delay cells added" $round $latest $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_latency >> $build_dir/7_cts.rpt

# timing repair
# Hold into the SRAMs needs a margin of 0.1 ns.
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency

save_stage 7_cts
