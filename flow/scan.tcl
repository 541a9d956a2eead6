source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set step $::env(SCAN_STEP)

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact [dict values $::scan_map] [[$inst getMaster] getName]] >= 0} {
      lappend flops $inst
    }
  }
  return $flops
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

if {$step == "swap"} {
  load_stage 2_pdn
  set block [ord::get_db_block]

  # flop swap
  # Every flop is replaced by its scan twin under the same name. The scan
  # twins have two more pins, so swapMaster refuses them. The scan data pins stay open
  # until the chains are stitched by location after global placement.
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_map $name]} {
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      set group [$inst getGroup]
      set inst_name [$inst getName]
      odb::dbInst_destroy $inst
      set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $name]] $inst_name]
      foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
      }
      [$twin findITerm SCE] connect $scan_enable
      if {$group != "NULL"} {
        $group addInst $twin
      }
      incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && [lsearch -exact [dict values $scan_map] $name] < 0 && ![string match "*lgcp*" $name]} {
      lappend plain "[$inst getName] ($name)"
    }
  }
  if {[llength $plain] > 0} {
    error "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
  }
  puts "swapped $swapped flops to scan flops"

  save_stage 3_scan
  exit
}

load_stage 4_gpl
set block [ord::get_db_block]

# clock of each flop
# The clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_port {net} {
  while {$net != "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return {}
}

set domains [dict create]
foreach flop [scan_flops] {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {$port != "clk" && $port != "cfg_clk"} {
    error "flop [$flop getName] is clocked from '$port', not from clk or cfg_clk"
  }
  dict lappend domains $port $flop
}

# chain order
# The flops of a chain are one horizontal band of the placement. The chain
# runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near the scan ports on the west edge.
proc band_order {flops} {
  set by_y {}
  foreach flop $flops {
    lappend by_y [list $flop [[$flop getBBox] xMin] [[$flop getBBox] yMin]]
  }
  set by_y [lsort -integer -index 2 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach item [concat $outward $inward] {
    lappend order [lindex $item 0]
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, because its
# scan output would then be an asynchronous capture. Such a flop moves
# ahead of the last ordinary flop.
proc fix_chain_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage_pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set chains [dict create]
proc compare_y {first second} {
  return [expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}]
}
set core_flops [lsort -command compare_y [dict get $domains clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_core_chains}]
  set last [expr {($chain + 1) * $count / $scan_core_chains - 1}]
  dict set chains $chain [fix_chain_end [band_order [lrange $core_flops $first $last]]]
}
dict set chains $scan_config_chain [fix_chain_end [band_order [dict get $domains cfg_clk]]]

# stitching
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [net_of [$flop findITerm Q]]
  }

  # the scan output keeps its port buffer, which now reads the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$scan_out getNet]]
  set buffer_input NULL
  if {$driver != "NULL"} {
    set buffer_input [[$driver getInst] findITerm A]
  }
  if {$buffer_input != "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }
  set last [lindex $flops end]
  puts [format "chain %d: %s, %d flops, from %s to %s" $chain \
    [expr {$chain == $scan_config_chain ? "cfg_clk" : "clk"}] [llength $flops] \
    [[lindex $flops 0] getName] [$last getName]]
}

# unread tie cells
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

save_stage 5_stitch
