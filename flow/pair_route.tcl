source [file join [file dirname [info script]] pair_setup.tcl]
load_stage 3_place
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The abutted lanes are joined by their pins alone, so the router leaves
# their nets out.
set abutted [abutted_nets]
foreach net $abutted {
  $net setSpecial
}
puts "[llength $abutted] abutted lane nets left unrouted"

# fill
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement -verbose

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64
check_supplies

# lane joints
# Each abutted lane net gets a wire from the middle of the one pin to the
# middle of the other, inside the two touching pin shapes, so that
# extraction and the timer see the net as connected.
foreach net $abutted {
  $net clearSpecial
  set ends [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$net getITerms]]
  set layer ""
  foreach mpin [[[lindex $ends 0] getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
    }
  }
  set points {}
  foreach iterm $ends {
    set box [$iterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $points south_x south_y north_x north_y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $south_x $south_y
  $encoder addITerm [lindex $ends 0]
  $encoder addPoint $north_x $north_y
  $encoder addITerm [lindex $ends 1]
  $encoder end
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/6_final.v

# extraction
# One extraction with the kit's nominal rules, as for the block. Each corner
# gets a copy with the capacitance scaled by the spread of the kit's max and
# min rule sets, as sign-off and the block's views take it.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
set source [open $build_dir/6_final.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "6_final.spef has no capacitance unit of 1 PF"
  }
  set target [open $build_dir/6_final.$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}

# timing
# The clocks are propagated through the pair's own buffers, and the blocks'
# clock pins count from there by their views.
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/6_final.slow.spef

set report $build_dir/6_final.rpt
set out [open $report w]
puts $out [format "setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns (slow corner, block views)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
foreach clock {clk cfg_clk} {
  foreach inst {u_lane0 u_lane1} {
    set pin [get_pins $inst/$clock]
    puts $out [format "%s arrival at %s/%s: late %.3f ns, early %.3f ns" $clock $inst $clock \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing report $report"
puts [format "stage 6_final: %.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
