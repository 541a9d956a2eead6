# the corner-turn reads of the four-SRAM derivative at one corner, on the
# sign-off extraction: frame SRAM clock pin to capture register
foreach library $::env(READ_LIBRARIES) {
  read_liberty $library
}
read_db $::env(FLOW_BUILD)/$::env(READ_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
read_spef $::env(READ_SPEF)

set report $::env(READ_REPORT)
set out [open $report w]
foreach frame {0 1} {
  set sram [get_cells u_corner_turn.u_ct_frame$frame.u_macro]
  if {[llength $sram] != 1} {
    error "frame SRAM $frame not found"
  }
  set clock_pin [get_pins u_corner_turn.u_ct_frame$frame.u_macro/A_CLK]
  foreach delay {max min} {
    set path [find_timing_paths -from $sram -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
      error "no $delay path from frame SRAM $frame"
    }
    puts $out [format "frame%d %s slack %.4f ns, %s to %s" $frame [dict get {max setup min hold} $delay] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $out [format "frame%d clock pin arrival %.4f ns" $frame [get_property $clock_pin arrival_max_rise]]
}
foreach frame {0 1} {
  report_checks -from [get_cells u_corner_turn.u_ct_frame$frame.u_macro] -path_delay max \
    -format full_clock_expanded -digits 3 >> $report
  report_checks -from [get_cells u_corner_turn.u_ct_frame$frame.u_macro] -path_delay min \
    -format full_clock_expanded -digits 3 >> $report
}
close $out
puts "DONE"
