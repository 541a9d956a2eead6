source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(PNR_THREADS)]} {
  set_thread_count $::env(PNR_THREADS)
}
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
load_stage 9_route
set ::clock_tree_built 1
read_sdc $::env(SDC)

check_placement -verbose
check_antennas -report_file $build_dir/10_final_antennas.rpt

# views
# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/10_final.v
write_sdc $build_dir/10_final.sdc
save_stage 10_final

# parasitics
# The kit's extraction rules for the router are about 11% apart from
# nominal: max for the slow corner, min for the fast one.
foreach {corner rules} {slow max typ nom fast min} {
  extract_parasitics -ext_model_file $rules_dir/ihp-sg13g2.$rules.magic.rules
  write_spef $build_dir/10_final.$corner.spef
}

read_spef $build_dir/10_final.slow.spef
set report $build_dir/10_final.rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing report $report"
