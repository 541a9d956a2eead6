# functional mode of the 130 MHz grade of gangway_dcr: the constraints of the
# 115 MHz part with the grade's core period and the port budgets that follow
# from it; cfg_clk, its ports and the scan figures are unchanged
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk, 130 MHz grade
set clk_period 7.692
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# cfg_clk
set cfg_clk_period 20.0
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.6 [get_clocks cfg_clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the chip ties scan_en and scan_mode low in functional operation
if {![info exists ::scan_free]} {
  # the flow leaves both free so that shift paths are timed and repaired too
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
# the block's timing views are written with no_driving_cell set, since the
# parent's cells drive the ports there
if {![info exists ::no_driving_cell]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n cfg_rst_n lane_s_* m_axis_tready cfg_req cfg_we cfg_addr cfg_wdata scan_en scan_mode scan_in}]
}
set_load 0.010 [get_ports lane_n_*]
set_load 0.020 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser cfg_ack cfg_rdata scan_out}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# lanes, south in and north out, half the period outside the block
set_input_delay {*}$core -max 3.846 [get_ports lane_s_*]
set_input_delay {*}$core -min 0.0 [get_ports lane_s_*]
set_output_delay {*}$core -max 3.846 [get_ports lane_n_*]
set_output_delay {*}$core -min 0.0 [get_ports lane_n_*]

# output stream, the 115 MHz part's share of the period (3.9 of 8.695 ns)
set_input_delay {*}$core -max 3.45 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 3.45 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]

# configuration port
set_input_delay {*}$config -max 8.0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$config -min 0.0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set_output_delay {*}$config -max 8.0 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$config -min 0.0 [get_ports {cfg_ack cfg_rdata}]

# scan chains, chain 7 on cfg_clk
set_input_delay {*}$core -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$config -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]

# scan outputs are not observed in functional operation, so only their hold
# check is kept
set_false_path -setup -to [get_ports scan_out*]
# scan_in reaches only the scan data pin of the first flop of each chain,
# which scan_en deselects in functional operation, so only hold is kept
set_false_path -setup -from [get_ports scan_in*]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$config 0.0 [get_ports cfg_rst_n]
# rst_n asserts asynchronously and is released through a synchronizer, so it gets a bound of one core period instead of a clocked budget
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer absorbs the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n follows the same scheme on cfg_clk
set_max_delay $cfg_clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# the synchronizer absorbs the release, so the raw reset has no hold requirement
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between clk and cfg_clk
# requests and acknowledges pass two-flop synchronizers while address and data are held, so one core period bounds the skew between them
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the same bound holds acknowledge, read data and the core reset state on the way back
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# the clocks have no phase relation, so hold across the crossing is meaningless
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# likewise no hold check from clk into cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
