source [file join [file dirname [info script]] setup.tcl]
load_stage 6_dpl
read_constraints
wire_values
estimate_parasitics -placement

# path groups
set sram_names {}
foreach inst [sram_instances] {
  lappend sram_names [$inst getName]
}
group_path -name sram_read -from [get_cells $sram_names]
group_path -name lane_crossing -from [get_ports lane_s_*]
group_path -name lane_crossing -to [get_ports lane_n_*]
group_path -name multipliers -from [all_registers] -to [get_cells $multiplier_pattern]
group_path -name ports -from [get_ports {cfg_* m_axis_* scan_* rst_n cfg_rst_n}]
group_path -name ports -to [get_ports {cfg_* m_axis_* scan_*}]

# The summary gives each group's worst path with its logic depth, counted in
# cells between the launching register or port and the endpoint.
proc path_summary {group} {
  set ends [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [format "%-14s no path" $group]
  }
  set end [lindex $ends 0]
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set depth [expr {max(0, [llength $cells] - 2)}]
  return [format "%-14s %8.3f  depth %2d  %s -> %s" $group [get_property $end slack] $depth \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set report $build_dir/timing.rpt
set out [open $report w]
puts $out [format "wns %.3f ns, tns %.3f ns (slow corner, ideal clocks)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach group {sram_read lane_crossing multipliers ports clk cfg_clk} {
  puts $out [path_summary $group]
}
close $out
foreach group {sram_read lane_crossing multipliers ports clk cfg_clk} {
  report_checks -path_group $group -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing report $report"
puts [format "stage timing: %.1f s" [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
