# The sign-off extraction is timed with the libraries that sign-off reads,
# the flow platform's, whose cells are characterized apart from the kit's.
if {[info exists ::env(FAMILY_LIBRARIES)] && $::env(FAMILY_LIBRARIES) ne ""} {
  foreach library $::env(FAMILY_LIBRARIES) {
    read_liberty $library
  }
  read_db $::env(FLOW_BUILD)/$::env(FAMILY_STAGE).odb
} else {
  source [file join [file dirname [info script]] setup.tcl]
  load_stage $::env(FAMILY_STAGE)
}
set ::clock_tree_built [expr {$::env(FAMILY_STAGE) ni {6_dpl}}]
read_sdc $::env(FAMILY_SDC)

# parasitics
if {$::env(FAMILY_SPEF) ne ""} {
  read_spef $::env(FAMILY_SPEF)
} elseif {$::env(FAMILY_STAGE) in {8_grt 9_route}} {
  source $::env(LAYOUT_HOOKS)
  wire_values
  predict_extraction $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  estimate_parasitics -global_routing
} else {
  wire_values
  estimate_parasitics -placement
}

# the four families of paths that set the grade; revision 3 captures the
# row coefficients in one register for each SRAM
set families {
  bank_read      {^u_corner_turn\.u_ct_bank\d\.u_macro$}  {^u_corner_turn\.bank_capture\[}
  window_select  {^u_col_pass\.select_index\[}            {^u_col_pass\.sample\[}
  row_product    {^u_row_pass\.u_coef_row\.(g_whole\.coef_(low|high)|coef)\[} {^u_row_pass\.u_filter\.product\[}
  descan_product {^u_descan\.step\[}                      {^u_descan\.product\[}
}
set registers [all_registers]
foreach {family from_pattern to_pattern} $families {
  set from {}
  set to {}
  foreach cell $registers {
    set name [get_full_name $cell]
    if {[regexp $from_pattern $name]} {
      lappend from $cell
    }
    if {[regexp $to_pattern $name]} {
      lappend to [get_pins -of_objects $cell -filter "lib_pin_name==D"]
    }
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "FAMILY $family none [llength $from] [llength $to]"
    continue
  }
  set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    puts "FAMILY $family none [llength $from] [llength $to]"
    continue
  }
  puts [format "FAMILY %s %.4f %s %s" $family [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 4
puts "DONE"
