set step $::env(ECO2_STEP)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# timing at one corner of the patched layout, on the flow's extraction
if {$step == "fast"} {
  set build_dir $::env(FLOW_BUILD)
  source [file join [file dirname [info script]] libraries.tcl]
  set_thread_count $::env(PNR_THREADS)
  read_liberty $stdcell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::env(SRAM_MASTERS) {
    read_liberty $sram_lib_dir/${master}_fast_1p32V_m55C.lib
  }
  read_db $build_dir/11_eco2.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build_dir/11_eco2.spef
  report_worst_slack -min -digits 3 > $build_dir/11_eco2.fast.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 >> $build_dir/11_eco2.fast.rpt
  exit
}

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(PNR_THREADS)

# slack of every path through the used spares
proc report_spare_paths {report} {
  set stream [open $report a]
  puts $stream "\nspare cell     kind             setup (ns)  hold (ns)"
  foreach name [dict keys $::used_spares] {
    set row [format "%-14s %-16s" $name [dict get $::used_spares $name]]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      foreach delay {max min} {
        set slacks [lmap path [find_timing_paths -through $pin -path_delay $delay] {get_property $path slack}]
        if {[llength $slacks] > 0} {
          append row [format " %10.3f" [tcl::mathfunc::min {*}$slacks]]
        } else {
          append row "    untimed"
        }
      }
    }
    puts $stream $row
  }
  close $stream
}

proc read_used_spares {} {
  set ::used_spares [dict create]
  set stream [open $::build_dir/11_eco2_spares.txt]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line gate master spare
    dict set ::used_spares $spare $master
  }
  close $stream
}

if {$step == "slow"} {
  read_db $build_dir/11_eco2.odb
  set ::clock_tree_built 1
  read_constraints
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/11_eco2.spef
  read_spef $build_dir/11_eco2.spef
  set report $build_dir/11_eco2.slow.rpt
  report_wns -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_checks -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  # A violation on a pin of a cell that a changed net reaches comes from the
  # change and stops the stage. The SRAM data outputs carry a capacitance
  # limit of 0 in the platform's Liberty, and the start layout lists them too.
  set stream [open $build_dir/11_eco2_nets.txt]
  set changed [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      dict set changed [string map {\\ {}} [[$iterm getInst] getName]] 1
    }
  }
  close $stream
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set faults {}
  set others 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $limits] {
    if {[dict exists $changed [file dirname $pin]]} {
      lappend faults $line
    } else {
      incr others
    }
  }
  if {[llength $faults] > 0} {
    error "the change breaks a limit:\n[join $faults \n]"
  }
  puts "limits: none broken at the cells of the changed nets, $others elsewhere as in the start layout"
  read_used_spares
  report_spare_paths $report
  exit
}

read_db $::env(ECO2_START)
set ::clock_tree_built 1
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# routes of the start layout, as the flow's global routing made them
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

# registers by their RTL names
# The database escapes the brackets of bus bits, and synthesis appends the
# register's kind after a dollar sign.
proc rtl_name {name} {
  return [lindex [split [string map {\\ {}} $name] "\$"] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start layout"
  }
  return [dict get $::registers $name]
}

proc register_output {name} {
  return [[[register $name] findITerm Q] getNet]
}

# logic values
# A net's value is computed from the Liberty functions of the gates that
# drive it, back to the nets given. Reaching any other register, a port or an
# SRAM means the net depends on more than those nets.
set functions [dict create]

proc cell_function {master pin} {
  set key $master/$pin
  if {![dict exists $::functions $key]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set text [[$cell find_liberty_port $pin] function]
    if {$text == ""} {
      error "$master/$pin has no function"
    }
    set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $inputs &]}]
    set expression [string map {* && + || ! !} $expression]
    dict set ::functions $key $expression
  }
  return [dict get $::functions $key]
}

proc net_value {net values} {
  upvar $values known
  set name [$net getName]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
    error "outside"
  }
  set inst [$driver getInst]
  set inputs [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] known]
    }
  }
  set value [expr [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] ? 1 : 0]
  dict set known $name $value
  return $value
}

# Every assignment of up to 10 nets is tried. With more, the patterns are all
# ones, each single zero, each single one and 64 fixed random words, and the
# equivalence proof of the patched netlist settles the rest.
proc input_patterns {count} {
  if {$count <= 10} {
    set patterns {}
    for {set word 0} {$word < (1 << $count)} {incr word} {
      lappend patterns $word
    }
    return $patterns
  }
  set all [expr {(1 << $count) - 1}]
  set patterns [list $all 0]
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend patterns [expr {$all ^ (1 << $bit)}] [expr {1 << $bit}]
  }
  expr {srand(7)}
  for {set index 0} {$index < 64} {incr index} {
    lappend patterns [expr {int(rand() * (1 << $count))}]
  }
  return $patterns
}

# the nets whose value is the expression of the named nets, among those up
# to five gates after them; the expression reads bit k as $k
proc find_nets {label inputs expression} {
  set count [llength $inputs]
  set patterns [input_patterns $count]
  set expected {}
  foreach word $patterns {
    for {set bit 0} {$bit < $count} {incr bit} {
      set $bit [expr {($word >> $bit) & 1}]
    }
    lappend expected [expr $expression ? 1 : 0]
  }

  set candidates [dict create]
  set front $inputs
  for {set level 0} {$level < 5} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          set out [$output getNet]
          if {[$output isOutputSignal] && $out != "NULL" && ![dict exists $candidates [$out getName]]} {
            dict set candidates [$out getName] $out
            lappend next $out
          }
        }
      }
    }
    set front $next
  }

  set found {}
  foreach name [lsort [dict keys $candidates]] {
    set net [dict get $candidates $name]
    set values {}
    set ok 1
    foreach word $patterns {
      set known [dict create]
      for {set bit 0} {$bit < $count} {incr bit} {
        dict set known [[lindex $inputs $bit] getName] [expr {($word >> $bit) & 1}]
      }
      if {[catch {net_value $net known} value]} {
        if {$value != "outside"} {
          error $value
        }
        set ok 0
        break
      }
      lappend values $value
    }
    if {$ok && $values == $expected} {
      lappend found $net
    }
  }
  if {[llength $found] == 0} {
    error "no net computes $label"
  }
  puts "$label: [join [lmap net $found {$net getName}] {, }]"
  return $found
}

# nets that the change joins
set drop_full {}
foreach counter {malformed no_buffer abort} {
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register_output "u_regs.drop_$counter\[$bit\]"]
  }
  lappend drop_full [lindex [find_nets "DROP_[string toupper $counter] at 0xFFFF" $bits {$0 && $1 && $2 && $3 && \
    $4 && $5 && $6 && $7 && $8 && $9 && $10 && $11 && $12 && $13 && $14 && $15}] 0]
}

set serve [lindex [find_nets "request served" [list [register_output u_regs.u_sync_req.q] \
  [register_output u_regs.seen_low] [register_output u_regs.ack_level] [register_output u_regs.coef_busy]] \
  {$0 && $1 && !$2 && !$3}] 0]

set address {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address [register_output "u_cfg_port.cmd_addr\[$bit\]"]
}
set address_terms {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_terms "!\$$bit"
}
set id_address [lindex [find_nets "address of ID" $address [join $address_terms " && "]] 0]
set address_terms [lreplace $address_terms 1 1 {$1}]
set status_address [lindex [find_nets "address of STATUS" $address [join $address_terms " && "]] 0]
set write [register_output u_cfg_port.cmd_write]

# response data ahead of the register
set data_pins [dict create]
foreach bit {8 12} {
  set pin [[register "u_regs.resp_rdata\[$bit\]"] findITerm D]
  dict set data_pins $bit $pin
  puts "response bit $bit: data [[$pin getNet] getName]"
}

# the change in gates of the spare kinds
# A read of STATUS or ID loads the response from the read multiplexer when a
# request is served, is a read, and has that address. The multiplexer of
# revision 3 gives 0 in both bits there, so each new bit is ORed into the data
# pin of its response register: data | (!write & served & address & value).
# Each line: gate, kind, then pin and net pairs; a net is either one found
# above or a new one named after its gate.
set gates [list \
  status_read     sg13g2_and2_1   [list A $serve B $status_address X status_read] \
  not_full_mn     sg13g2_nor2_1   [list A [lindex $drop_full 0] B [lindex $drop_full 1] Y not_full_mn] \
  not_full_a      sg13g2_inv_2    [list A [lindex $drop_full 2] Y not_full_a] \
  saturated       sg13g2_nand2_1  [list A not_full_mn B not_full_a Y saturated] \
  status_bit_n    sg13g2_nand2_1  [list A status_read B saturated Y status_bit_n] \
  data12_n        sg13g2_inv_2    [list A [[dict get $data_pins 12] getNet] Y data12_n] \
  data12          sg13g2_o21ai_1  [list A1 $write A2 status_bit_n B1 data12_n Y data12] \
  id_read_n       sg13g2_nand2_1  [list A $serve B $id_address Y id_read_n] \
  data8_n         sg13g2_inv_2    [list A [[dict get $data_pins 8] getNet] Y data8_n] \
  data8           sg13g2_o21ai_1  [list A1 $write A2 id_read_n B1 data8_n Y data8] \
]
set gate_outputs {data12 12 data8 8}
puts "change: [expr {[llength $gates] / 3}] gates"

# spare cells
# A spare is free while every input is on its cluster's tie net.
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([0-9]+)_[0-9]+$} $name -> cluster]} {
    continue
  }
  set tie [$block findNet spare_${cluster}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != $tie} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set free 0
    }
  }
  if {$free} {
    lappend free_spares $inst
  }
}
puts "free spares: [llength $free_spares]"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pins that a found net already reaches, and the one register pin that a
# new data net reaches
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}

# choice of spares
# The cost of a spare for a gate is the distance to the nearest pin of each
# net that the gate joins, plus the distance to the spares chosen for the
# gates that it shares a new net with. Gates are taken from the register
# back, and the choice is repeated three times with every other gate placed.
# Ties go to the spare whose cluster keeps more free cells of its kind, then
# to the name.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc gate_cost {gate place} {
  set cost 0
  foreach {pin net} [dict get $::gate_pins $gate] {
    if {[dict exists $::new_nets $net]} {
      foreach other [dict get $::new_nets $net] {
        if {$other != $gate && [dict exists $::choice $other]} {
          incr cost [distance $place [center [dict get $::choice $other]]]
        }
      }
    }
  }
  foreach {pin net} [dict get $::gate_pins $gate] {
    if {![dict exists $::new_nets $net]} {
      set nearest [tcl::mathfunc::min {*}[lmap point [net_points $net] {distance $place $point}]]
      incr cost $nearest
    }
  }
  if {[dict exists $::gate_outputs $gate]} {
    incr cost [distance $place [center [[dict get $::data_pins [dict get $::gate_outputs $gate]] getInst]]]
  }
  return $cost
}

proc key_less {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {[string is integer $a] ? $a < $b : [string compare $a $b] < 0}]
    }
  }
  return 0
}

set gate_pins [dict create]
set gate_master [dict create]
set new_nets [dict create]
foreach {gate master pins} $gates {
  dict set gate_pins $gate $pins
  dict set gate_master $gate $master
  foreach {pin net} $pins {
    if {![string match "_*_p_odb__dbNet" $net]} {
      dict lappend new_nets $net $gate
    }
  }
}

set order [lreverse [dict keys $gate_pins]]
set choice [dict create]
for {set round 0} {$round < 3} {incr round} {
  foreach gate $order {
    if {[dict exists $choice $gate]} {
      dict unset choice $gate
    }
    set taken [dict values $choice]
    set best ""
    set best_key {}
    foreach spare $free_spares {
      if {[[$spare getMaster] getName] != [dict get $gate_master $gate] || [lsearch -exact $taken $spare] >= 0} {
        continue
      }
      regexp {^spare_([0-9]+)_} [$spare getName] -> cluster
      set same 0
      foreach other $free_spares {
        if {[lsearch -exact $taken $other] < 0 && [$other getMaster] == [$spare getMaster] && \
            [string match "spare_${cluster}_*" [$other getName]]} {
          incr same
        }
      }
      set key [list [gate_cost $gate [center $spare]] [expr {-$same}] [$spare getName]]
      if {$best == "" || [key_less $key $best_key]} {
        set best $spare
        set best_key $key
      }
    }
    if {$best == ""} {
      error "no free spare of kind [dict get $gate_master $gate] for $gate"
    }
    dict set choice $gate $best
  }
}

set total 0
set stream [open $build_dir/11_eco2_spares.txt w]
foreach gate [dict keys $gate_pins] {
  set spare [dict get $choice $gate]
  set cost [gate_cost $gate [center $spare]]
  incr total $cost
  puts $stream [list $gate [dict get $gate_master $gate] [$spare getName]]
  lassign [center $spare] x y
  puts [format "%-14s %-16s %-12s at %8.2f %8.2f um, cost %7.1f um" $gate [dict get $gate_master $gate] \
    [$spare getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}]]
}
close $stream
puts [format "spare choice cost: %.1f um" [expr {$total / double($dbu)}]]

# connections
# The spares and their tie nets are dont_touch, which odb enforces on every
# connection, so it is lifted around the edit and set again after it.
set touched [dict create]
set made [dict create]
foreach gate [dict keys $gate_pins] {
  set spare [dict get $choice $gate]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
      dict set touched [$net getName] $net
    }
  }
  $spare setDoNotTouch 0
  foreach {pin name} [dict get $gate_pins $gate] {
    if {[dict exists $new_nets $name]} {
      if {![dict exists $made $name]} {
        dict set made $name [odb::dbNet_create $block eco2_${name}_net]
      }
      set net [dict get $made $name]
    } else {
      set net $name
    }
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}
dict for {gate bit} $gate_outputs {
  set pin [dict get $data_pins $bit]
  dict set touched [[$pin getNet] getName] [$pin getNet]
  $pin disconnect
  $pin connect [dict get $made $gate]
}
foreach gate [dict keys $gate_pins] {
  [dict get $choice $gate] setDoNotTouch 1
}
foreach net [dict values $touched] {
  if {[string match "spare_*_low" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# routes
# Only the nets with a changed pin lose their wires. Incremental global
# routing then routes them, and ripped-up neighbours with them.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets with a changed pin: [dict size $touched]"
set stream [open $build_dir/11_eco2_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

tee -variable grt_log {global_route -end_incremental -verbose}
set stream [open $build_dir/11_eco2_grt.rpt w]
set table [regexp -inline {Layer +Resource.*?\nTotal[^\n]*} $grt_log]
if {$table == ""} {
  error "global routing printed no usage table"
}
puts $stream [lindex $table 0]
foreach name [lsort [dict keys $touched]] {
  tee -variable length [list report_wire_length -net $name -global_route]
  puts -nonewline $stream $length
}
close $stream

if {$step == "grt"} {
  estimate_parasitics -global_routing
  set report $build_dir/11_eco2_grt.rpt
  tee -variable setup {report_worst_slack -max -digits 3}
  tee -variable hold {report_worst_slack -min -digits 3}
  set stream [open $report a]
  puts $stream "\nestimated from the global routes\n$setup$hold"
  close $stream
  read_used_spares
  report_spare_paths $report
  write_db $build_dir/11_eco2_grt.odb
  write_def $build_dir/11_eco2_grt.def
  exit
}

detailed_route -output_drc $build_dir/11_eco2_drc.rpt -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build_dir/11_eco2_antennas.rpt

write_verilog -remove_cells $fill_cells $build_dir/11_eco2.v
write_db $build_dir/11_eco2.odb
write_def $build_dir/11_eco2.def
