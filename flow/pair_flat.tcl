set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]

# one corner a session
# With several corners loaded, the fast corner is timed with slow delays.
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_lib_dir/sg13g2_stdcell_$corner_name.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_lib_dir/${master}_$sram_suffix.lib
}

# both blocks' final netlists under the pair's
set block_netlist $::env(BLOCK_OUT)/layout/final.v
set pair_netlist $::env(PAIR_OUT)/layout/final.v
read_verilog $block_netlist
read_verilog $pair_netlist
link_design -hier gangway_pair

# parasitics
set pair_spef $::env(PAIR_OUT)/parasitics/$corner_name.spef
set block_spef $::env(BLOCK_OUT)/parasitics/$corner_name.spef
read_spef $pair_spef
foreach block {u_lane0 u_lane1} {
  read_spef -path $block $block_spef
}

# constraints
# The parasitics come first, so that at_mean_arrival measures the routed
# trees. Once the SDC has asked for arrivals, a timer may keep each net's
# reduced model past the SDC's port loads, so the pair's parasitics are read
# once more.
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc $::env(FLAT_SDC)
read_spef $pair_spef

# annotation
# Drivers whose net has no load (the unused coefficient SRAM outputs) have no
# wire, so extraction leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {unloaded 0}
set section none
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section eq "unannotated" && $line ne ""} {
    set driver [concat [get_pins -quiet $line] [get_ports -quiet $line]]
    if {[llength $driver] != 1} {
      error "report_parasitic_annotation names $line, which is no single pin or port"
    }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      dict incr counts unloaded
    }
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  error "cannot read report_parasitic_annotation"
}

# mean register arrival, with drivers and derates set
set arrivals {}
foreach clock {clk cfg_clk} {
  dict set arrivals $clock [mean_clock_arrival $clock]
}

# every endpoint, one path each
proc keep_worst {check end} {
  upvar #0 checks checks
  set pin [get_full_name [$end pin]]
  set slack [get_property $end slack]
  if {![dict exists $checks $check $pin] || $slack < [lindex [dict get $checks $check $pin] 0]} {
    dict set checks $check $pin [list $slack [get_full_name [get_property $end startpoint]]]
  }
}
set checks {setup {} hold {} recovery {} removal {} input_hold {}}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set role [$end check_role]
    if {![regexp {(setup|hold|recovery|removal)$} $role -> check]} {
      error "no check for the path end role '$role'"
    }
    keep_worst $check $end
  }
}

# hold from the pair's inputs, which sign-off counts from the pin clock
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  keep_worst input_hold $end
}

# report
set out [open $::env(FLAT_REPORT).part w]
puts $out "# flat timing of gangway_pair, $mode mode, $corner corner"
puts $out "netlist gangway_dcr $block_netlist"
puts $out "netlist gangway_pair $pair_netlist"
puts $out "parasitics gangway_pair $pair_spef"
foreach block {u_lane0 u_lane1} {
  puts $out "parasitics $block $block_spef"
}
puts $out "annotation unannotated [expr {[dict get $counts unannotated] - [dict get $counts unloaded]}]\
  partial [dict get $counts partial] unloaded [dict get $counts unloaded]"
dict for {clock arrival} $arrivals {
  puts $out [format "arrival %s %.4f" $clock $arrival]
}
dict for {check ends} $checks {
  set failing 0
  set worst {}
  dict for {pin found} $ends {
    lassign $found slack start
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin $start]
    }
  }
  if {$worst eq ""} {
    puts $out "check $check endpoints 0"
  } else {
    puts $out [format "check %s endpoints %d failing %d worst %.4f at %s from %s" \
      $check [dict size $ends] $failing {*}$worst]
  }
}
puts $out "seconds [expr {[clock seconds] - $started}]"
puts $out end
close $out
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
puts "flat timing written to $::env(FLAT_REPORT)"
