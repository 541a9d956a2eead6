# timing libraries
# Revision 3 times with the flow platform's Liberty, which sign-off reads, so
# that repair stops where sign-off is met. Releases 1.0 to 1.2 keep the kit's.
if {[info exists ::env(FLOW_LIBERTY)] && $::env(FLOW_LIBERTY) == "platform"} {
  set stdcell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib_dir $stdcell_lib_dir
} else {
  set stdcell_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
}
