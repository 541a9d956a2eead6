set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clk
set clk_period 10.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty 0.1 [get_clocks clk]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drive and load
if {![info exists ::no_driving_cell]} {
  # left out where the timing views are written
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n d}]
}
set_load 0.010 [get_ports q]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ports
set data_inputs [get_ports d]
set_input_delay {*}$core -max 4.0 $data_inputs
set_input_delay {*}$core -min 0.0 $data_inputs
set_output_delay {*}$core -max 4.0 [get_ports q]
set_output_delay {*}$core -min 0.0 [get_ports q]

# reset
set_input_delay {*}$core 0.0 [get_ports rst_n]
# the reset is released through a synchronizer outside this case, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]
