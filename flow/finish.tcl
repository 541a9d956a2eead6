set corner $::env(FINISH_CORNER)

proc report_corner {report} {
  report_wns -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "timing report $report"
}

# fast corner
# Each corner is timed in a session of its own, with only its own libraries,
# as sign-off does.
if {$corner == "fast"} {
  set build_dir $::env(FLOW_BUILD)
  source [file join [file dirname [info script]] libraries.tcl]
  set_thread_count $::env(PNR_THREADS)
  read_liberty $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::env(SRAM_MASTERS) {
    read_liberty $sram_lib_dir/${master}_fast_1p32V_m55C.lib
  }
  read_db $build_dir/10_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build_dir/10_final.spef
  report_corner $build_dir/10_final.fast.rpt
  exit
}

source [file join [file dirname [info script]] setup.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(PNR_THREADS)
load_stage 9_eco
set ::clock_tree_built 1
read_constraints

check_placement -verbose
check_antennas -report_file $build_dir/10_final_antennas.rpt

# views
# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/10_final.v
write_sdc $build_dir/10_final.sdc
save_stage 10_final

# parasitics
# Sign-off extracts once, with the kit's rules for the flow, and times every
# corner on that SPEF.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build_dir/10_final.spef

read_spef $build_dir/10_final.spef
report_corner $build_dir/10_final.slow.rpt
