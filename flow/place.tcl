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

  # corner-turn channels
  # The tree step moves the capture registers and their gates into these
  # channels and hold repair adds buffers beside them, so global placement
  # keeps them partly free with a partial blockage, removed once it is done.
  set partial_blockages {}
  if {[info exists corner_turn_density]} {
    foreach box [corner_turn_channels] {
      set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
      $blockage setMaxDensity [expr {100.0 * $corner_turn_density}]
      lappend partial_blockages $blockage
    }
    puts "corner-turn channels held to [expr {100 * $corner_turn_density}]% at global placement: [llength $partial_blockages]"
  }
  global_placement -density $place_density -routability_driven
  foreach blockage $partial_blockages {
    odb::dbBlockage_destroy $blockage
  }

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
