set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] libraries.tcl]

# libraries of the corner, as the views were written
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $stdcell_lib_dir/sg13g2_stdcell_$corner_suffix.lib
foreach master $::env(SRAM_MASTERS) {
  read_liberty $sram_lib_dir/${master}_$sram_suffix.lib
}

# final netlist and its parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design gangway_dcr
read_spef $::env(HANDOFF_SPEF)

proc slack_value {port side} {
  set value [get_property $port slack_$side]
  if {$value eq "INF" || $value eq "-INF"} {
    return $value
  }
  return [format %.6f $value]
}

proc write_port_slacks {path} {
  set out [open $path w]
  puts $out "# port slacks of gangway_dcr, $::mode mode, $::corner corner, $::step: port direction setup_ns hold_ns"
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    puts $out "$name [get_property $port direction] [slack_value $port max] [slack_value $port min]"
  }
  puts $out "design worst [format %.6f [worst_slack -max]] [format %.6f [worst_slack -min]]"
  puts $out "design total [format %.6f [total_negative_slack -max]] [format %.6f [total_negative_slack -min]]"
  close $out
}

# a value in a resolved constraint: objects by name, everything else as it was
proc sdc_word {value} {
  set types [lsort -unique [lmap word $value {
    expr {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock)$} $word -> type] ? $type : ""}
  }]]
  set type [lindex $types 0]
  if {[llength $types] == 1 && $type ne ""} {
    set command [dict get {Pin get_pins Port get_ports Clock get_clocks} $type]
    return "\[$command {[join [lmap word $value {get_full_name $word}]]}\]"
  }
  if {[regexp {[\s\[\]\{\}\$;"\\]} $value]} {
    return "{$value}"
  }
  return $value
}

proc substituted {command} {
  set text ""
  while {[regexp -indices {(\{\*\})?\$(?:::)?(\w+)} $command match expand name]} {
    append text [string range $command 0 [lindex $match 0]-1]
    set value [set ::[string range $command {*}$name]]
    if {[lindex $expand 0] >= 0} {
      append text [join [lmap word $value {sdc_word $word}]]
    } else {
      append text [sdc_word $value]
    }
    set command [string range $command [lindex $match 1]+1 end]
  }
  return $text$command
}

# The committed file is read again command by command: variables are set as
# before and substituted where they are used, and branches are decided on the
# session's state. Comments inside a branch describe the branch, so they are
# dropped with it.
proc resolved_lines {text {keep_comments 1}} {
  set lines {}
  set command ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$command eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#")} {
      if {$keep_comments} {
        lappend lines $trimmed
      }
      continue
    }
    append command $trimmed \n
    if {![info complete $command]} {
      continue
    }
    lappend lines {*}[resolved_command [string trim $command]]
    set command ""
  }
  if {$command ne ""} {
    error "unfinished command: [string range $command 0 80]"
  }
  return $lines
}

proc resolved_command {command} {
  regexp {^(\S+)} $command -> head
  switch -- $head {
    set {
      uplevel #0 $command
      if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
        set words [set ::$name]
        set pin [lindex $words [lsearch -exact $words -reference_pin]+1]
        if {$pin eq ""} {
          error "at_mean_arrival $clock gave no reference pin: is the clock tree built?"
        }
        set mean [mean_clock_arrival $clock]
        dict set ::references $clock [list $pin $mean]
        return [list "# [get_full_name $pin] is the register clock pin nearest the mean arrival of $clock\
          ([format %.4f $mean] ns at $::corner)"]
      }
      return {}
    }
    source {
      if {![string match */signoff/sdc.tcl [lindex $command 1]]} {
        error "cannot resolve $command"
      }
      return {}
    }
    if {
      if {[llength $command] != 3} {
        error "only a plain if can be resolved: [string range $command 0 80]"
      }
      if {[uplevel #0 [list expr [lindex $command 1]]]} {
        return [resolved_lines [lindex $command 2] 0]
      }
      return {}
    }
    proc - foreach - for - while - namespace - eval - uplevel {
      error "cannot resolve $head"
    }
  }
  return [list [substituted $command]]
}

proc arrival_range {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

if {$step eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_port_slacks $::env(HANDOFF_SLACKS)

  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set ::references {}
  set body [resolved_lines $text]
  if {[dict size $::references] == 0} {
    error "$::env(HANDOFF_SDC) uses no at_mean_arrival"
  }

  set out [open $::env(HANDOFF_OUT) w]
  puts $out "# gangway_dcr, $mode mode, $corner corner ($corner_suffix): [file tail $::env(HANDOFF_SDC)] with every\
    at_mean_arrival replaced by the register clock pin that it chose on the final layout"
  puts $out "# generated by scripts/handoff.py (flow/handoff_sdc.tcl) from $::env(HANDOFF_ORIGIN)"
  set arrivals [open $::env(HANDOFF_ARRIVALS) w]
  dict for {clock reference} $::references {
    lassign $reference pin mean
    lassign [arrival_range $pin] early late
    puts $out "# $clock: mean register clock arrival [format %.4f $mean] ns; [get_full_name $pin]\
      at $early ns early, $late ns late"
    puts $arrivals "$clock [format %.6f $mean] [get_full_name $pin] $early $late"
  }
  close $arrivals
  puts $out ""
  puts $out [string trim [regsub -all {\n{3,}} [join $body \n] "\n\n"]]
  close $out
  puts "wrote $::env(HANDOFF_OUT)"
} elseif {$step eq "proof"} {
  with_output_to_variable log [list read_sdc $::env(HANDOFF_SDC)]
  puts -nonewline $log
  write_port_slacks $::env(HANDOFF_SLACKS)
  with_output_to_variable setup {check_setup -verbose}
  set out [open $::env(HANDOFF_SETUP) w]
  puts -nonewline $out $log$setup
  close $out
  puts "check_setup: [llength [regexp -all -inline -line {^Warning.*$} $log$setup]] warnings"
} else {
  error "HANDOFF_STEP is resolve or proof, not $step"
}
