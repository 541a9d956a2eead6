set design gangway_dcr
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
source [file join [file dirname [info script]] libraries.tcl]
file mkdir $build_dir
set_thread_count 8

# libraries
set sram_masters $::env(SRAM_MASTERS)
# The sign-off reads the layout with the flow platform's LEF files, whose via
# rules are named apart from the kit's, so the layout is made with them too.
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $lef_dir/$master.lef
}
read_liberty $stdcell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_slow_1p08V_125C.lib
}

# floorplan
set site_width 0.48
set row_height 3.78
set core_utilization 0.53
set core_aspect 0.5
# margins are whole sites in x and whole rows in y; the east and west ones
# make the die exactly twice as wide as tall around the core (see the plan)
set core_margin {22.56 11.34}
set macro_halo 20.0
# pairs: two coefficient and two corner-turn SRAMs a column; four: one of each
set sram_stack pairs
set west_interface_width 100.0
set lane_corridor {100.0 280.0}
set east_edge_width 60.0
set center_channel 92.0
set multiplier_channel 240.0
set corner_turn_channel 80.0
set pin_pitch 4.2

# power grid
set rail_width 0.44
set metal5_strap_width 2.4
set metal5_strap_pitch 75.6
set topmetal1_strap_width 6.0
set topmetal1_strap_pitch 100.0
# a chip's TopMetal2 straps, one pair for each pitch, that feed the block
set chip_strap_pitch 200.0
set sram_strap_width 2.4
set sram_strap_pitch 24.0

# routing
set signal_layers Metal2-Metal5

# placement
set place_density 0.60
# spare cells, added after global placement (flow/spares.tcl)
set spare_cells 0

# scan
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_core_chains 7
set scan_config_chain 7
set sync_first_stage_pattern {*.stage1*}

# clock tree
# a subtree of its own for each corner-turn bank and its capture registers
set bank_clock_subtree 0
# clock gates of SRAM capture registers placed again once the registers have
# moved to the SRAM pins
set capture_gates_follow 0
# each frame SRAM's clock pin one level up the tree from its leaf buffer
set frame_clock_lead 0

# reset tree
# a buffer tree of its own for each synchronized reset, built before the
# placement's repairs (flow/reset_tree.tcl); its parameters are the grade's
set reset_tree 0

# timing
set multiplier_pattern {*u_filter.product[* u_descan.product[*}

# Another part's settings, read after these, change only what it names (the
# 130 MHz grade: flow/grade_130.tcl).
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# constraints
# A command that matches nothing only warns while the file is read, so every
# warning of the timer stops the stage.
proc read_constraints {} {
  tee -variable log [list read_sdc $::env(SDC)]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    error "constraints $::env(SDC):\n[join $warnings \n]"
  }
}

# Scan data pins are open from the swap until the chains are stitched, and
# only those may lack a timed path then.
proc check_constraints {{open_scan_pins 0}} {
  set open {}
  if {$open_scan_pins} {
    foreach inst [[ord::get_db_block] getInsts] {
      set pin [$inst findITerm SCD]
      if {$pin != "NULL" && [$pin getNet] == "NULL"} {
        dict set open "[string map {\\ {}} [$inst getName]]/SCD" 1
      }
    }
  }
  tee -variable log {check_setup -verbose}
  set faults {}
  set listing ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
      set listing $message
      if {![string match "*unconstrained endpoints*" $message]} {
        lappend faults $message
      }
    } elseif {[string match "*unconstrained endpoints*" $listing] && [regexp {^\s+(\S+)$} $line -> name]} {
      if {![dict exists $open $name]} {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check_setup: [llength $faults] faults, first [join [lrange $faults 0 9] {; }]"
  }
}

# macros
# Every SRAM must be fixed inside the core, on the site grid in x and the
# manufacturing grid in y, and clear of the others with its halo.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set grid [expr {round(0.005 * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set faults {}
  set srams [sram_instances]
  foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name at ([$box xMin] [$box yMin]) is off the grid"
    }
  }
  foreach first $srams {
    foreach second $srams {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      if {max($gap_x, $gap_y) < 2 * $halo} {
        lappend faults "[$first getName] and [$second getName] are [expr {max($gap_x, $gap_y) / double($dbu)}] um apart"
      }
    }
  }
  set expected [dict get {pairs 8 four 4} $::sram_stack]
  if {[llength $srams] != $expected} {
    lappend faults "[llength $srams] srams, not $expected"
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
}

# supplies
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

proc wire_values {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
}

# boxes of the channels between the two SRAMs of a bank pair, which are no
# taller than corner_turn_channel
proc corner_turn_channels {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set limit [expr {round($::corner_turn_channel * $dbu)}]
  set boxes {}
  foreach lower [sram_instances] {
    foreach upper [sram_instances] {
      set low [$lower getBBox]
      set high [$upper getBBox]
      set gap [expr {[$high yMin] - [$low yMax]}]
      if {[$low xMin] == [$high xMin] && $gap > 0 && $gap <= $limit} {
        lappend boxes [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      }
    }
  }
  return $boxes
}

# each frame SRAM's clock pin on the net that feeds its leaf buffer, and the
# leaf buffer removed once it drives nothing
proc lead_frame_clocks {} {
  foreach sram [sram_instances] {
    if {[[$sram getMaster] getName] != "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
      continue
    }
    set clock_pin [$sram findITerm A_CLK]
    set leaf_net [$clock_pin getNet]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    set feed [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    if {[llength [$leaf_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    puts "[$sram getName]: clock pin on [$feed getName]"
  }
}

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

set stage_start [clock milliseconds]
