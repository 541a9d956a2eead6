set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]
file mkdir $views_dir

# one corner a session
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the pair.
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_lib_dir/sg13g2_stdcell_$corner_suffix.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_lib_dir/${master}_$sram_suffix.lib
}
read_db $::env(BLOCK_DB)
set block [ord::get_db_block]

# constraints
# The ports of the block are driven by the pair's own cells, so the views
# are written without the constraint file's driving cells. Clocks are
# propagated once the block has its tree; a placed block's clock pin still
# drives every register on one net, which has no meaningful delay.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 64}]
set ::no_driving_cell 1
read_sdc $::env(VIEW_SDC)
if {[llength [all_clocks]] != 2} {
  error "expected clk and cfg_clk, found [get_name [all_clocks]]"
}
# The views serve the pair in both modes. The functional false path from the
# scan inputs would drop their setup arcs, which scan shift times, so it is
# taken off here and the pair's own functional constraints cut it again.
unset_path_exceptions -setup -from [get_ports scan_in*]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $views_dir/gangway_dcr_$corner.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  # The routed block's views take the sign-off extraction of their corner, so
  # that the pair is timed with the same parasitics as the block's sign-off.
  file copy -force $::env(VIEW_SPEF) $spef
  read_spef $spef
} elseif {$routed} {
  set rules [dict get {slow max typ nom fast min} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.$rules.magic.rules
  write_spef $spef
  read_spef $spef
} else {
  # a placed block has no wires yet, so its nets are estimated from the
  # placement, and the same estimate is written for the flat comparison
  estimate_parasitics -placement -spef_file $spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name gangway_dcr_$corner -cell_name gangway_dcr $views_dir/gangway_dcr_$corner.lib

# abstract, the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/gangway_dcr.lef
}
puts "views of gangway_dcr at $corner from $::env(BLOCK_DB): [expr {$routed ? "routed" : "placed"}],\
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
