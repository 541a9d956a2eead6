set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]

# one corner a session, as the views were written
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_lib_dir/sg13g2_stdcell_$corner_name.lib

# The pair level sees each block through its view. The flat run reads the
# block's own netlist and parasitics under both instances. Both read the
# pair's netlist and parasitics from sign-off.
if {$mode eq "views"} {
  read_liberty $::env(VIEWS_DIR)/gangway_dcr_$corner.lib
} elseif {$mode eq "flat"} {
  foreach master $::env(SRAM_MASTERS) {
    read_liberty $sram_lib_dir/${master}_$sram_suffix.lib
  }
  read_verilog $::env(BLOCK_OUT)/layout/final.v
} else {
  error "LANE_MODE is views or flat, not $mode"
}
read_verilog $::env(PAIR_OUT)/layout/final.v
link_design -hier gangway_pair

set pair_spef $::env(PAIR_OUT)/parasitics/$corner_name.spef
read_spef $pair_spef
if {$mode eq "flat"} {
  foreach block {u_lane0 u_lane1} {
    read_spef -path $block $::env(BLOCK_OUT)/parasitics/$corner_name.spef
  }
}

# annotation
# Drivers whose net has no load (the unused coefficient SRAM outputs) have no
# wire, so extraction leaves them out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections {}
set missing 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    lappend sections [expr {$partially eq "" ? "unannotated" : "partial"}]
  } elseif {[llength $sections] && $line ne ""} {
    set driver [concat [get_pins -quiet $line] [get_ports -quiet $line]]
    if {[llength $driver] != 1} {
      error "report_parasitic_annotation names $line, which is no single pin or port"
    }
    set net [get_nets -of_objects $driver]
    set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {[lindex $sections end] eq "partial" || $loads > 0} {
      incr missing
    }
  }
}
if {$sections ne {unannotated partial}} {
  error "cannot read report_parasitic_annotation"
}
if {$missing} {
  error "$missing loaded drivers have no parasitics or only part of them"
}

# mean register arrival of the flat functional run at this corner
set arrival ""
set source [open $::env(LANE_ARRIVAL_REPORT)]
set header [gets $source]
if {$header ne "# flat timing of gangway_pair, func mode, $corner corner"} {
  error "$::env(LANE_ARRIVAL_REPORT) is no flat functional report at $corner"
}
while {[gets $source line] >= 0} {
  regexp {^arrival clk (\S+)$} $line -> arrival
}
close $source
if {![string is double -strict $arrival] || $arrival <= 0} {
  error "$::env(LANE_ARRIVAL_REPORT) gives no mean arrival of clk"
}

# The lane budgets count from that arrival in both runs, so that the
# register outside the pair is the same in each.
set ::clock_tree_built 1
set ::lane_clock_arrival $arrival
read_sdc $::env(PAIR_SDC)
read_spef $pair_spef

# lane paths
# Into u_lane0 from the south ports, from u_lane0's feedthrough register
# across the abutted pins into u_lane1, and out of u_lane1 to the north
# ports. Each line has the worst setup and hold slack through one pin.
proc worst_slacks {args} {
  set slacks {}
  foreach delay {max min} {
    set worst none
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
  }
  return $slacks
}

set out [open $::env(LANE_REPORT).part w]
puts $out [format "# lane paths of gangway_pair, %s, %s corner, clk arrival %.4f ns: %s" \
  $mode $corner $arrival "path pin setup_slack_ns hold_slack_ns"]
foreach path {input joint output} {
  foreach name {data valid first last} width {64 4 4 4} {
    for {set bit 0} {$bit < $width} {incr bit} {
      switch $path {
        input {
          set pin "lane_s_$name\[$bit\]"
          set slacks [worst_slacks -from [get_ports $pin]]
        }
        joint {
          set pin "u_lane0/lane_n_$name\[$bit\]"
          set slacks [worst_slacks -through [get_pins $pin]]
        }
        output {
          set pin "lane_n_$name\[$bit\]"
          set slacks [worst_slacks -to [get_ports $pin]]
        }
      }
      puts $out "$path $pin [join $slacks { }]"
    }
  }
}
close $out
file rename -force $::env(LANE_REPORT).part $::env(LANE_REPORT)
puts "lane paths written to $::env(LANE_REPORT)"
