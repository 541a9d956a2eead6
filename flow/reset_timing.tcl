# functional assertion of the synchronized resets at every reset pin, for
# scripts/reset_assertion.py, which judges what this session prints
#
# A reset port clears the two flops of its synchronizer asynchronously, and
# their clear arc, the scan_mode mux and the buffers of the reset net carry the
# assertion on to the RESET_B pins of the registers. OpenSTA leaves clear arcs
# untimed by default, so the session enables them and prints, for every reset
# pin fed by a synchronizer, the latest falling arrival from the port, with the
# recovery time that the pin is timed with and the clock of its register.
# scan_mode and scan_en are held at 0, as the functional constraints hold them.
#
# Environment: FLOW_BUILD, SDC, RESET_STAGE, RESET_SPEF (empty for placement
# estimates) and RESET_PORTS (the reset ports, such as "rst_n cfg_rst_n").
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(RESET_STAGE)
load_stage $stage

# The clocks are propagated from the tree on, and the port budgets follow it.
if {![regexp {^([0-9]+)_} $stage -> stage_number]} {
  error "stage $stage has no number"
}
set ::clock_tree_built [expr {$stage_number >= 7}]

# The input delay of each port as the SDC gives it, without the clock
# latency that a reference pin adds to the port's arrival after the tree.
set input_delays [dict create]
proc record_input_delay {command op} {
  set delay ""
  set ports {}
  set min_only 0
  set args [lrange $command 1 end]
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock - -reference_pin { incr i }
      -min { set min_only 1 }
      -max { set min_only 0 }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          continue
        }
        if {$delay eq ""} {
          set delay $word
        } else {
          set ports $word
        }
      }
    }
  }
  if {$min_only || $delay eq ""} {
    return
  }
  foreach port $ports {
    dict set ::input_delays [get_full_name $port] $delay
  }
}
trace add execution set_input_delay enter record_input_delay
read_constraints
trace remove execution set_input_delay enter record_input_delay
set_case_analysis 0 [get_ports {scan_en scan_mode}]

wire_values
if {$::env(RESET_SPEF) ne ""} {
  read_spef $::env(RESET_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}

# reset pins
# A port's synchronizer flops are the registers whose reset pins it reaches
# directly; the reset pins that their outputs reach are the port's reset pins.
# The walk crosses no clear arc yet, so a register cleared by the reset does
# not pass it on.
proc reset_pins_of {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
      lappend found $pin
    }
  }
  return $found
}
set sinks [dict create]
foreach port_name $::env(RESET_PORTS) {
  set port [get_ports $port_name]
  set outputs {}
  set own {}
  foreach pin [reset_pins_of $port] {
    set inst [get_cells -of_objects $pin]
    dict set own [get_full_name $pin] 1
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      lappend outputs $out
    }
  }
  set pins {}
  if {[llength $outputs] > 0} {
    foreach pin [reset_pins_of $outputs] {
      if {![dict exists $own [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  dict set sinks $port_name $pins
}

set sta_recovery_removal_checks_enabled 1
set sta_preset_clear_arcs_enabled 1

# recovery time and clock of each reset pin, from its recovery check
set recovery [dict create]
set all_pins [concat {*}[dict values $sinks]]
if {[llength $all_pins] > 0} {
  foreach end [find_timing_paths -rise_to $all_pins -path_delay max -group_path_count [llength $all_pins] \
                 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} {
      continue
    }
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} {
      continue
    }
    dict set recovery [get_full_name [get_property $end endpoint]] \
      [list [get_property $clock name] [sta::time_sta_ui [$end margin]]]
  }
}

# the latest falling arrival from the port, and the buffers and inverters on
# its path
proc assertion {pin port_name} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set iterator [$vertex path_iterator fall max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set pins [$path pins]
    if {[get_full_name [lindex $pins end]] ne $port_name} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$best eq "" || $arrival > [lindex $best 0]} {
      set buffers 0
      set inverters 0
      foreach step $pins {
        if {[$step is_top_level_port] || ![$step is_driver]} {
          continue
        }
        set cell [[$step instance] liberty_cell]
        if {[$cell is_buffer]} {
          incr buffers
        } elseif {[$cell is_inverter]} {
          incr inverters
        }
      }
      set best [list $arrival $buffers $inverters]
    }
  }
  $iterator finish
  return $best
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "CLOCK %s %.4f" [get_property $clock name] [get_property $clock period]]
}
set ports {}
set rows {}
dict for {port_name pins} $sinks {
  set delay [expr {[dict exists $input_delays $port_name] ? [dict get $input_delays $port_name] : "-"}]
  set port_arrival [get_property [get_ports $port_name] arrival_max_fall]
  lappend ports [format "PORT %s %s %.4f" $port_name $delay $port_arrival]
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [assertion $pin $port_name] arrival buffers inverters
    if {$arrival eq ""} {
      lassign {- - -} arrival buffers inverters
    } else {
      set arrival [format %.4f $arrival]
    }
    lassign {- -} clock margin
    if {[dict exists $recovery $name]} {
      lassign [dict get $recovery $name] clock margin
      set margin [format %.4f $margin]
    }
    lappend rows "PIN $port_name $clock $arrival $margin $buffers $inverters $name"
  }
}

puts "RESET_TIMING BEGIN $stage $parasitics"
puts "SECTION clocks"
puts [join $clocks \n]
puts "SECTION ports"
puts [join $ports \n]
puts "SECTION pins"
if {[llength $rows] > 0} {
  puts [join $rows \n]
}
puts "RESET_TIMING END"
