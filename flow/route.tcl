set step $::env(ROUTE_STEP)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# hold at both corners
# The libraries are read by corner, so that hold is repaired at the fast
# corner while setup and limits at the slow one are kept. The global routes
# are kept in the database, so the incremental routes carry on.
if {$step == "hold"} {
  set build_dir $::env(FLOW_BUILD)
  source [file join [file dirname [info script]] libraries.tcl]
  source $::env(LAYOUT_HOOKS)
  set_thread_count $::env(PNR_THREADS)
  define_corners slow fast
  foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $stdcell_lib_dir/sg13g2_stdcell_$cells.lib
    foreach master $::env(SRAM_MASTERS) {
      read_liberty -corner $corner $sram_lib_dir/${master}_$srams.lib
    }
  }
  read_db $build_dir/8_1_grt.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  predict_extraction $rules
  estimate_parasitics -global_routing
  report_worst_slack -min -digits 3

  global_route -start_incremental
  repair_timing -hold -hold_margin 0.06
  detailed_placement
  global_route -end_incremental

  # antennas
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  global_connect
  check_antennas -report_file $build_dir/8_grt_antennas.rpt

  estimate_parasitics -global_routing
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  write_db $build_dir/8_grt.odb
  write_def $build_dir/8_grt.def
  exit
}

source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(PNR_THREADS)

proc report_stage {name} {
  set report $::build_dir/$name.rpt
  report_wns -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_latency >> $report
  puts "timing report $report"
}

# Global routing moves cells and adds buffers, so the routes of the nets that
# they touch are made again.
proc legalize_routed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

if {$step == "grt"} {
  load_stage 7_cts
  set ::clock_tree_built 1
  read_constraints
  wire_values
  predict_extraction $rules

  # layers and capacity
  # Crowding Metal2 slows detailed routing most, so it keeps only a third of
  # its tracks for global routing. The corner-turn channels lead their traffic
  # out at their ends along Metal3, which keeps two thirds.
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  global_route -congestion_report_file $build_dir/8_grt_congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_stage 8_grt_before_repair

  # clock trees on the global routes
  balance_clocks
  legalize_routed

  # frame SRAM clock lead
  # The 1024 x 64 read leaves about 0.45 ns beside its clock-to-output at
  # slow, so each frame SRAM's clock pin moves up to the net that feeds its
  # leaf buffer, one buffer earlier. The capture registers stay on their gated
  # clock. It comes after the trees are balanced, which would otherwise spend
  # the whole tree's insertion on pulling the lead back.
  if {$frame_clock_lead} {
    global_route -start_incremental
    lead_frame_clocks
    detailed_placement
    global_route -end_incremental
  }

  # repair on the global routes
  # Setup and the slew and capacitance limits keep margins for detailed
  # routing and the hold buffers still to come. Nets that the incremental
  # routes lead round congestion are repaired in a second pass.
  repair_design -slew_margin 20 -cap_margin 20
  legalize_routed
  foreach pass {1 2} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.3
    legalize_routed
  }
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.1
  legalize_routed

  estimate_parasitics -global_routing
  report_stage 8_grt
  save_stage 8_1_grt
  exit
}

load_stage 8_grt
set ::clock_tree_built 1
read_constraints
wire_values
predict_extraction $rules
estimate_parasitics -global_routing
report_stage 9_route_before

# fill
# Fill cells go in before detailed routing, which then routes around them.
# Decap cells break Metal1 spacing (M1.b) in this kit, so none are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/9_route_drc.rpt -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build_dir/9_route_antennas.rpt
save_stage 9_route
