set step $::env(POWER_STEP)
set_thread_count $::env(POWER_THREADS)
foreach name {POWER_DB} {
  if {![file exists $::env($name)]} {
    puts "Error: no file $::env($name)"
    exit 1
  }
}

# netlist of a stage
if {$step eq "netlist"} {
  read_db $::env(POWER_DB)
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(POWER_NETLIST)
  exit
}

foreach name {POWER_ACTIVITY POWER_SDC} {
  if {![file exists $::env($name)]} {
    puts "Error: no file $::env($name)"
    exit 1
  }
}

# typical corner
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $lib_dir/${master}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set ::clock_tree_built $::env(POWER_CLOCKS_BUILT)
read_sdc $::env(POWER_SDC)

# parasitics
set spef $::env(POWER_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(LAYOUT_HOOKS)
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  predict_extraction $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  estimate_parasitics -$::env(POWER_ESTIMATE)
  set parasitics "estimated from [string map {_ { }} $::env(POWER_ESTIMATE)]"
}

# net activity
# The simulator writes activity for nets only, while the timer reads it by
# cell pin, so each net's figures are written again for every pin on the net.
set in [open $::env(POWER_ACTIVITY)]
set net_figures [dict create]
set scope {}
set path {}
set sections {}
set line_number 0
while {[gets $in line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER)\M} $line]} {
    continue
  } elseif {[regexp {^\(TIMESCALE (\d+ [munpf]?s)\)$} $line -> timescale]} {
    continue
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    continue
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path $name
    lappend sections instance
  } elseif {$line eq "(NET"} {
    lappend sections net
  } elseif {[regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$} $line -> name figures]} {
    if {[lindex $sections end] ne "net"} {
      puts "Error: $::env(POWER_ACTIVITY):$line_number: net outside a NET section"
      exit 1
    }
    if {$scope eq ""} {
      set scope $path
    } elseif {$scope ne $path} {
      puts "Error: $::env(POWER_ACTIVITY):$line_number: nets in [join $path /] as well as [join $scope /]"
      exit 1
    }
    dict set net_figures [string map {\\ {}} $name] $figures
  } elseif {$line eq ")"} {
    if {[lindex $sections end] eq "instance"} {
      set path [lrange $path 0 end-1]
    }
    set sections [lrange $sections 0 end-1]
  } elseif {$line ne ""} {
    puts "Error: $::env(POWER_ACTIVITY):$line_number: unparsed line: $line"
    exit 1
  }
}
close $in
if {![info exists duration] || ![info exists timescale] || [dict size $net_figures] == 0} {
  puts "Error: $::env(POWER_ACTIVITY) has no duration, time scale or nets"
  exit 1
}

# pin activity
proc saif_name {name} {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}
set out [open $::env(POWER_PIN_ACTIVITY) w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $out "(TIMESCALE $timescale)\n(DURATION $duration)"
foreach name $scope {
  puts $out "(INSTANCE $name"
}
puts $out "(NET"
set missing {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$port getName]]
  if {[dict exists $net_figures $name]} {
    puts $out "([saif_name $name] [dict get $net_figures $name])"
  } else {
    lappend missing $name
  }
}
puts $out ")"
foreach inst [$block getInsts] {
  set lines {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $net_figures $name]} {
      lappend lines "([saif_name [[$pin getMTerm] getName]] [dict get $net_figures $name])"
    } else {
      lappend missing "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  if {[llength $lines] > 0} {
    puts $out "(INSTANCE [$inst getName]\n(NET\n[join $lines \n]\n)\n)"
  }
}
foreach name $scope {
  puts $out ")"
}
puts $out ")"
close $out
read_saif -scope [join $scope /] $::env(POWER_PIN_ACTIVITY)

# annotation
tee -variable annotation {report_activity_annotation}
set pins 0
set annotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      incr annotated $count
    }
  }
}
if {$pins == 0} {
  puts "Error: no pins in the activity annotation report"
  exit 1
}
set fraction [expr {double($annotated) / $pins}]

# power by group
tee -variable power {report_power -digits 6}
set rows {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    puts "Error: no row $group in the power report"
    exit 1
  }
  lappend rows [list [string tolower $group] $internal $switching $leakage $total]
}

set lines {}
lappend lines "stage [file rootname [file tail $::env(POWER_DB)]] ([file dirname $::env(POWER_DB)])"
lappend lines "corner typ_1p20V_25C, constraints [file tail $::env(POWER_SDC)], parasitics $parasitics"
lappend lines [format "activity %s, %.3f us, scope %s" [file tail $::env(POWER_ACTIVITY)] \
  [expr {$duration * [dict get {s 1e6 ms 1e3 us 1.0 ns 1e-3 ps 1e-6 fs 1e-9} [lindex $timescale 1]] * [lindex $timescale 0]}] [join $scope /]]
lappend lines [format "annotated pins %d of %d (%.2f %%)" $annotated $pins [expr {100.0 * $fraction}]]
lappend lines ""
lappend lines [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach row $rows {
  lassign $row group internal switching leakage total
  lappend lines [format "%-14s %10.3f %10.3f %10.4f %10.3f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
lappend lines "(mW)"
puts [join $lines \n]

# A short annotation means that the netlist and the activity differ, and the
# estimate is then propagated guesswork.
if {[llength $missing] > 0} {
  puts "pins with no net activity: [llength $missing], first [lrange $missing 0 9]"
}
if {$fraction < $::env(POWER_MIN_ANNOTATED)} {
  puts [format "Error: %.2f %% of the pins annotated, below %.0f %%" [expr {100.0 * $fraction}] [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
  exit 1
}
set report [open $::env(POWER_REPORT) w]
puts $report [join $lines \n]
close $report
