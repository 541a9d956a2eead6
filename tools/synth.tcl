set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# slow corner, macros last
# SYNTH_LIBERTY=platform reads the flow platform's Liberty, which sign-off
# reads, in place of the kit's (the compact derivative)
if {[info exists ::env(SYNTH_LIBERTY)] && $::env(SYNTH_LIBERTY) eq "platform"} {
  set stdcell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib_dir $stdcell_lib_dir
} else {
  set stdcell_lib_dir $kit/sg13g2_stdcell/lib
  set sram_lib_dir $kit/sg13g2_sram/lib
}
read_liberty $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_lib_dir/${master}_slow_1p08V_125C.lib
}

# wires from the layers, not the library's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $::env(SRAM_MASTERS) {
  read_lef -library $kit/sg13g2_sram/lef/$master.lef
}

# scan flops are swapped in by the layout flow, and clock gates only come from the RTL
set_dont_use {sg13g2_sdfbbp_1 sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# registers stay as written so that the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

if {$top eq "gangway_pair"} {
  set_keep_hierarchy -ports gangway_dcr
}

set parameters {}
if {$::env(SYNTH_TAPS) ne ""} {
  set parameters [list -G TAPS=$::env(SYNTH_TAPS)]
}
read_slang -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $::env(SYNTH_NETLIST)
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -group_path_count 3 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
