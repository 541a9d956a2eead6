set step $::env(ECO_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Placement of every cell, to find the nets that an edit touches.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets on new, moved or resized cells lose their wires, so that detailed
# routing makes them again from the incremental global routes.
proc clear_touched_wires {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets touched by the edits: [dict size $touched]"
}

proc route_edits {before} {
  global fill_cells
  detailed_placement
  check_placement -verbose
  clear_touched_wires $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -top_routing_layer Metal5 -verbose 1
  check_antennas
}

# parasitics of the routed layout
# Extraction drops the router's patches, so it runs in a session of its own
# that saves no database.
if {$step == "extract"} {
  source [file join [file dirname [info script]] setup.tcl]
  set_thread_count $::env(PNR_THREADS)
  set stage $::env(ECO_STAGE)
  load_stage $stage
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  exit
}

# repair at both corners
# The libraries are read by corner, so that setup and limits at the slow
# corner hold while hold is repaired at the fast one.
set build_dir $::env(FLOW_BUILD)
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $::env(PNR_THREADS)
define_corners slow fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $stdcell_lib_dir/sg13g2_stdcell_$cells.lib
  foreach master $::env(SRAM_MASTERS) {
    read_liberty -corner $corner $sram_lib_dir/${master}_$srams.lib
  }
}
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

remove_fillers
set before [cell_places]
global_route -start_incremental
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# so slew and capacitance are repaired with that much margin.
repair_design -slew_margin 15 -cap_margin 15
# The first round's routing can detour nets that it did not touch, so a
# second round on the new extraction repairs slew and capacitance alone.
if {$step == "repair"} {
  repair_timing -setup
  repair_timing -hold
}
route_edits $before
write_db $build_dir/$output.odb
write_def $build_dir/$output.def
