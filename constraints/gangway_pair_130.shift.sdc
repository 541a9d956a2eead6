# shift mode of the 130 MHz grade's abutment top: the tester's clocks and
# budgets are those of the 115 MHz pair
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk, from the tester
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# cfg_clk, from the tester
set cfg_clk_period 40.0
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks cfg_clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the tester holds scan_en and scan_mode high while it shifts
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# idle north lane 3
# The blocks sit here as their views or as their netlists. Each block drives
# its north lane 3 low from one tie cell, and its view shows those pins with
# no arc, so the constant is stated on them where the blocks are views.
set block_views [get_cells -quiet -filter "is_hierarchical == 0" {u_lane0 u_lane1}]
if {[llength $block_views] == 2} {
  set idle_pins {}
  foreach block {u_lane0 u_lane1} {
    for {set bit 48} {$bit < 64} {incr bit} {
      lappend idle_pins "$block/lane_n_data\[$bit\]"
    }
    foreach name {valid first last} {
      lappend idle_pins "$block/lane_n_$name\[3\]"
    }
  }
  # north lane 3 carries no data, so u_lane1's lane 3 inputs and the pair's lane 3 outputs stay low
  set_case_analysis 0 [get_pins $idle_pins]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n cfg_rst_n lane_s_* m_axis_tready cfg_req cfg_we cfg_addr cfg_wdata scan_en scan_mode scan_in}]
# the tester loads every output alike in shift, the lanes too
set_load 0.020 [get_ports {lane_n_* m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser cfg_ack cfg_rdata scan_out}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# scan chains, chain 7 of each block on cfg_clk
set_input_delay {*}$core -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$config -max 8.0 [get_ports {scan_in[7] scan_in[15]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7] scan_in[15]}]
set_output_delay {*}$config -max 8.0 [get_ports {scan_out[7] scan_out[15]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7] scan_out[15]}]

# functional ports on clk
set_input_delay {*}$core -max 8.0 [get_ports {lane_s_* m_axis_tready}]
set_input_delay {*}$core -min 0.0 [get_ports {lane_s_* m_axis_tready}]
set_output_delay {*}$core -max 8.0 [get_ports {lane_n_* m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_n_* m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]

# configuration port on cfg_clk
set_input_delay {*}$config -max 8.0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$config -min 0.0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$config -max 8.0 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata}]

# resets
set_input_delay {*}$core -max 8.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$config -max 8.0 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0.0 [get_ports cfg_rst_n]
# scan_mode passes rst_n straight to the reset pins, and the tester holds it released while it shifts, so one shift period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the reset is held still during shift, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n follows the same scheme on cfg_clk
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# the reset is held still during shift, so it has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# Every crossing lies inside a block. With the blocks as views no path joins
# the two clocks at the pair, so the bounds apply only to the blocks' netlists.
if {[llength $block_views] == 0} {
  # no chain mixes the clocks, so only functional crossings remain, and they are bounded as in functional mode
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  # the same bound on the way back
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  # the tester clocks have no phase relation that the design relies on, so hold across the crossing is not checked
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  # likewise no hold check from clk into cfg_clk
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}
