read_liberty $::env(HANDOFF_LIBERTY)

set out [open $::env(HANDOFF_LISTING) w]
foreach cell [get_lib_cells */*] {
  puts $out "cell [get_full_name $cell]"
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      puts $out "pin [get_name $pin] [get_property $pin direction]"
    }
  }

  # arcs; the clock's latency arcs have no start pin
  foreach arc_set [$cell timing_arc_sets] {
    set ends [lmap pin [list [$arc_set from] [$arc_set to]] {expr {$pin eq "NULL" ? "-" : [$pin name]}}]
    puts $out "arc [join $ends] [$arc_set role]"
  }
}
close $out
