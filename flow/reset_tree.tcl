# Left to repair_design, the synchronized core reset reached its far
# registers through chains of small buffers (some thirty in release 1.0). The
# tree's buffers and nets are dont_touch, because without it repair_design
# shrank them and buffered their nets again, which is how the chains start.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_master [[ord::get_db] findMaster $reset_tree_leaf_buffer]
set upper_master [[ord::get_db] findMaster $reset_tree_buffer]
set side_master [[ord::get_db] findMaster $reset_tree_side_buffer]

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The loads of net, followed through buffers and inverters: pins of the reset
# with the net's own sense, pins of the reset inverted, other loads, and the
# buffers and inverters passed.
proc reset_tree_walk {net inverted} {
  set found [dict create sinks {} inverted_sinks {} others {} passed {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [regexp {^sg13g2_(buf|inv)_} $master -> kind]
    if {$through && [reset_tree_output $inst] != "NULL" && [[reset_tree_output $inst] getNet] != "NULL"} {
      set below [reset_tree_walk [[reset_tree_output $inst] getNet] [expr {$inverted ^ ($kind == "inv")}]]
      dict lappend found passed [$inst getName]
      foreach key {sinks inverted_sinks others passed} {
        dict set found $key [concat [dict get $found $key] [dict get $below $key]]
      }
    } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      dict lappend found [expr {$inverted ? "inverted_sinks" : "sinks"}] $iterm
    } else {
      dict lappend found others $iterm
    }
  }
  return $found
}

# A buffer or inverter left without loads goes, and so on up its input;
# returns how many went.
proc reset_tree_drop_unloaded {inst} {
  set dropped 0
  while {$inst != "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    set output [[reset_tree_output $inst] getNet]
    if {$output != "NULL" && [llength [$output getITerms]] > 1} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output != "NULL"} {
      odb::dbNet_destroy $output
    }
    incr dropped
    set driver [reset_tree_driver $input]
    set inst [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
  }
  return $dropped
}

# Clusters of items {x y pin}: halves along the longer side, cut in
# proportion to the clusters that each half needs, until each holds at most
# fanout items within diameter (half perimeter, in database units).
proc reset_tree_clusters {items fanout diameter} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= 1 || ($count <= $fanout && $width + $height <= $diameter)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set clusters [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$clusters > 1 ? round(($clusters + 1) / 2 * double($count) / $clusters) : $count / 2}]
  return [concat [reset_tree_clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout $diameter] \
                 [reset_tree_clusters [lrange $sorted $cut end] $fanout $diameter]]
}

# A buffer centred on x y, driving a new net; both are made dont_touch once
# the tree is wired.
set reset_tree_made {}
proc reset_tree_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [reset_tree_output $inst] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::reset_tree_made $inst $net
  return $inst
}

# Connects child (an input pin) to parent (a buffer), through repeaters where
# they lie further apart than max_wire; returns the repeaters.
proc reset_tree_connect {parent child x y master max_wire name} {
  lassign [$parent getLocation] px py
  set px [expr {$px + [[$parent getMaster] getWidth] / 2}]
  set py [expr {$py + [[$parent getMaster] getHeight] / 2}]
  set hops [expr {int(ceil((abs($x - $px) + abs($y - $py)) / double($max_wire)))}]
  set repeaters {}
  for {set hop 1} {$hop < $hops} {incr hop} {
    set repeater [reset_tree_buffer $master ${name}_$hop [expr {round($px + ($x - $px) * $hop / double($hops))}] \
                    [expr {round($py + ($y - $py) * $hop / double($hops))}]]
    [$repeater findITerm A] connect [[reset_tree_output $parent] getNet]
    set parent $repeater
    lappend repeaters $repeater
  }
  $child connect [[reset_tree_output $parent] getNet]
  return $repeaters
}

foreach sync $reset_tree_synchronizers {
  set name [regsub {^u_rst_sync_} $sync rst_tree_]

  # the reset net: the net of the scan_mode mux that the second stage feeds
  set stage2 {}
  foreach inst [$block getInsts] {
    if {[string match "$sync.stage2*" [$inst getName]]} {
      lappend stage2 $inst
    }
  }
  if {[llength $stage2] != 1} {
    error "reset tree: [llength $stage2] second stages of $sync"
  }
  set mux {}
  foreach iterm [[[reset_tree_output [lindex $stage2 0]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match "sg13g2_mux2_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend mux [$iterm getInst]
    }
  }
  if {[llength $mux] != 1} {
    error "reset tree: [llength $mux] scan_mode muxes after $sync"
  }
  set mux [lindex $mux 0]
  set reset_net [[reset_tree_output $mux] getNet]
  set found [reset_tree_walk $reset_net 0]
  set sinks [dict get $found sinks]
  if {[llength [dict get $found inverted_sinks]] > 0} {
    puts "reset tree $sync: [llength [dict get $found inverted_sinks]] reset pins behind an odd number of inverters stay as they are"
  }
  if {[llength $sinks] <= $reset_tree_fanout} {
    puts "reset tree $sync: [llength $sinks] reset pins, none needed"
    continue
  }

  # The sinks leave their nets, and the buffers and inverters that they
  # leave without loads go.
  set places {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend places [list $x $y $iterm]
    $iterm disconnect
  }
  set removed 0
  foreach passed [lreverse [dict get $found passed]] {
    set inst [$block findInst $passed]
    if {$inst != "NULL"} {
      incr removed [reset_tree_drop_unloaded $inst]
    }
  }

  # logic that reads the reset, behind a buffer of its own beside the mux
  lassign [$mux getLocation] mux_x mux_y
  set others {}
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend others $iterm
    }
  }
  if {[llength $others] > 0} {
    set side [odb::dbInst_create $block $side_master ${name}_logic]
    set side_net [odb::dbNet_create $block ${name}_logic_net]
    [reset_tree_output $side] connect $side_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $side_net
    }
    [$side findITerm A] connect $reset_net
    $side setLocation $mux_x $mux_y
    $side setPlacementStatus PLACED
  }

  # levels, from the reset pins up; an item is {x y input pin}
  set items $places
  set level 0
  set buffers 0
  set repeaters 0
  set wires 0
  set levels {}
  while {[llength $items] > 1} {
    incr level
    set master [expr {$level == 1 ? $leaf_master : $upper_master}]
    set diameter [expr {$level == 1 ? $reset_tree_leaf_diameter * $dbu : inf}]
    set next {}
    set index 0
    foreach cluster [reset_tree_clusters $items $reset_tree_fanout $diameter] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
      set buffer [reset_tree_buffer $master ${name}_${level}_$index $x $y]
      foreach item $cluster {
        lassign $item child_x child_y child
        incr repeaters [llength [reset_tree_connect $buffer $child $child_x $child_y $upper_master \
                                   [expr {$reset_tree_max_wire * $dbu}] ${name}_wire[incr wires]]]
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    lappend levels [llength $next]
    set items $next
  }

  # the root beside the mux, on the reset net alone with the logic's buffer
  set root [reset_tree_buffer $upper_master ${name}_root $mux_x $mux_y]
  [$root findITerm A] connect $reset_net
  lassign [lindex $items 0] top_x top_y top
  incr repeaters [llength [reset_tree_connect $root $top $top_x $top_y $upper_master \
                             [expr {$reset_tree_max_wire * $dbu}] ${name}_wire[incr wires]]]
  incr buffers
  foreach object [concat $reset_tree_made [list $reset_net]] {
    $object setDoNotTouch 1
  }
  set reset_tree_made {}

  # depth of each reset pin: tree buffers between it and the mux
  set deepest 0
  foreach item $places {
    set depth 0
    set driver [reset_tree_driver [[lindex $item 2] getNet]]
    while {$driver != "NULL" && [$driver getInst] != $mux} {
      incr depth
      set driver [reset_tree_driver [[[$driver getInst] findITerm A] getNet]]
    }
    set deepest [expr {max($deepest, $depth)}]
  }
  puts [format "reset tree %s: %d reset pins on %s, %d buffers and inverters removed, levels from the pins %s and the root,\
    %d buffers and %d repeaters, deepest pin %d buffers below the mux%s" $sync [llength $sinks] [$reset_net getName] \
    $removed [join $levels /] $buffers $repeaters $deepest \
    [expr {[llength $others] > 0 ? ", [llength $others] loads of logic behind [$side getName]" : ""}]]
}
