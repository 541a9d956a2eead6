source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
set step $::env(ROUTE_STEP)
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

proc report_stage {name} {
  set report $::build_dir/$name.rpt
  report_wns -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_latency >> $report
  puts "timing report $report"
}

if {$step == "grt"} {
  load_stage 7_cts
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_extraction_rules_file $rules_dir/ihp-sg13g2.max.magic.rules

  # layers and capacity
  # Crowding Metal2 slows detailed routing most, so it keeps only a third of
  # its tracks for global routing; Metal3 keeps half.
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_report_file $build_dir/8_grt_congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_stage 8_grt_before_antennas

  # antennas
  global_route -start_incremental
  set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
  puts "antenna diodes: [llength $diodes]"
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect
  check_antennas -report_file $build_dir/8_grt_antennas.rpt

  estimate_parasitics -global_routing
  report_stage 8_grt
  save_stage 8_grt
  exit
}

load_stage 8_grt
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_extraction_rules_file $rules_dir/ihp-sg13g2.max.magic.rules

# fill
# Fill cells go in before detailed routing, which then routes around them.
# Decap cells break Metal1 spacing (M1.b) in this kit, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/9_route_drc.rpt -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build_dir/9_route_antennas.rpt
save_stage 9_route
