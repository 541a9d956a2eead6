source [file join [file dirname [info script]] setup.tcl]
set step $::env(PLACE_STEP)

if {$step == "gpl"} {
  load_stage 3_scan
  check_macros
  read_constraints
  check_constraints 1

  # Buffers chosen by synthesis before the cells had places only lengthen
  # the wires. The scan data pins are still open here, so the chains do not
  # pull the flops together before they are stitched by location.
  remove_buffers
  global_placement -density $place_density -routability_driven

  if {$spare_cells} {
    source [file join $flow_dir spares.tcl]
  }

  save_stage 4_gpl
  exit
}

load_stage 5_stitch
check_macros
read_constraints
check_constraints
wire_values

# reset tree
if {$reset_tree} {
  source [file join $flow_dir reset_tree.tcl]
}

# repair on ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
repair_timing -setup
report_worst_slack -max -digits 3
report_tns -digits 3

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_verilog $build_dir/6_dpl.v
save_stage 6_dpl
