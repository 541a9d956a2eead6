set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]

# one corner a session, as the views were written
set corner_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix.lib

# The pair level sees each block through its view. The flat run reads the
# block's own netlist and parasitics under both instances.
if {$mode eq "views"} {
  read_liberty $::env(VIEWS_DIR)/gangway_dcr_$corner.lib
  read_verilog $::env(PAIR_NETLIST)
  link_design -hier gangway_pair
} elseif {$mode eq "flat"} {
  foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(PAIR_NETLIST)
  link_design -hier gangway_pair
} else {
  error "LANE_MODE is views or flat, not $mode"
}

set ::clock_tree_built 1
read_sdc $::env(PAIR_SDC)
read_spef $::env(PAIR_SPEF)
if {$mode eq "flat"} {
  foreach inst {u_lane0 u_lane1} {
    read_spef -path $inst $::env(BLOCK_SPEF)
  }
}

# lane paths
# Every lane bit leaves u_lane0 on its north pin and enters u_lane1 on the
# abutted south pin, so the worst path through the north pin is the lane
# path from u_lane0's feedthrough register into u_lane1.
set out [open $::env(LANE_REPORT) w]
puts $out "# lane paths of gangway_pair, $mode, $corner corner: pin setup_slack_ns hold_slack_ns"
foreach name {data valid first last} width {64 4 4 4} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [get_pins "u_lane0/lane_n_$name\[$bit\]"]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks none
      } else {
        lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $out "lane_n_$name\[$bit\] [join $slacks { }]"
  }
}
close $out
puts "lane paths written to $::env(LANE_REPORT)"
