set design gangway_pair
set build_dir $::env(PAIR_BUILD)
set views_dir $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $build_dir
set_thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]

# libraries
# The block's slow view times the flow. Its SRAMs are inside the abstract,
# so only the block's own LEF and Liberty are read beside the cells. The
# technology comes from the flow platform's LEF, as for the block, since the
# sign-off reads the layout with it.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $views_dir/gangway_dcr.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views_dir/gangway_dcr_slow.lib

# floorplan
set site_width 0.48
set row_height 3.78
# the margins hold the port buffers and the clock buffers on every side
set margin_x [expr {84 * $site_width}]
set margin_y [expr {11 * $row_height}]
set block_halo [list [expr {6 * $site_width}] $row_height]

# power grid
set rail_width 0.44
set topmetal1_strap_width 6.0
set topmetal1_strap_pitch 100.0
set topmetal1_strap_spacing 8.0
# TopMetal2 straps wider than 5 um need 5 um beside any TopMetal2 shape
# that runs along them for over 50 um
set topmetal2_strap_width 10.0
set topmetal2_strap_spacing 10.0
set topmetal2_strap_pitch 120.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# placement
set place_density 0.50
set port_buffer sg13g2_buf_4
set clock_buffer sg13g2_buf_16

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

proc read_constraints {} {
  tee -variable log [list read_sdc $::env(PAIR_SDC)]
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings] > 0} {
    error "constraints $::env(PAIR_SDC):\n[join $warnings \n]"
  }
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "gangway_dcr"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2} {
    error "expected two gangway_dcr instances, found [llength $found]"
  }
  return $found
}

# The lanes between the blocks join pin to pin, so their nets carry no wire
# of the pair's own.
proc abutted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set ends {}
    foreach iterm [$net getITerms] {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $ends] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    lassign [lsort $ends] south north
    if {[regexp {^u_lane0/lane_n_(.*)$} $south -> south_bit] && [regexp {^u_lane1/lane_s_(.*)$} $north -> north_bit] \
        && $south_bit == $north_bit} {
      lappend found $net
    }
  }
  return $found
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

set stage_start [clock milliseconds]
