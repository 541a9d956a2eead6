# The spare cells and their tie nets are dont_touch, because the repairs
# would otherwise remove the spare buffers and split the tie nets. Detailed
# placement still moves them to legal sites.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

foreach name {spare_prefix spare_fraction spare_cluster} {
  if {![info exists $name]} {
    error "spare cells: $name is not set"
  }
}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    error "spare cells: [$inst getName] exists already"
  }
}

# masters
set tie_master [$db findMaster sg13g2_tielo]
set spare_masters {}
set cluster_width [$tie_master getWidth]
foreach name $spare_cluster {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    error "spare cells: no master $name"
  }
  if {[$master getType] != "CORE" || [$master isSequential]} {
    error "spare cells: $name is not a combinational cell"
  }
  lappend spare_masters $master
  incr cluster_width [$master getWidth]
}

# keep-outs
# SRAMs with their halos, blockages and fences, the west interface and the
# east edge with their ports, the center channel, and every channel between
# two SRAMs of a column that is no wider than a corner-turn channel. The
# channels carry the wiring between the columns and out of the banks.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set srams [sram_instances]
set sram_x {}
foreach sram $srams {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend sram_x [$box xMin] [$box xMax]
}
set sram_x [lsort -integer -unique $sram_x]
set west_x1 [expr {[$core xMin] + round($west_interface_width * $dbu)}]
lappend keepouts [list [$core xMin] [$core yMin] $west_x1 [$core yMax]]
lappend keepouts [list [lindex $sram_x end] [$core yMin] [$core xMax] [$core yMax]]
lappend keepouts [list [lindex $sram_x 1] [$core yMin] [lindex $sram_x 2] [$core yMax]]
set channel_limit [expr {round($corner_turn_channel * $dbu)}]
foreach lower $srams {
  foreach upper $srams {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {[$low xMin] == [$high xMin] && $gap > 0 && $gap <= $channel_limit} {
      lappend keepouts [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    }
  }
}

proc spare_box_free {keepouts core x0 y0 x1 y1} {
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

# logic cells outside the keep-outs
set cells {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE"} {
    continue
  }
  incr cell_count
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {[spare_box_free $keepouts $core $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
    lappend cells [list $x $y]
  }
}
# The fraction is of the cells at global placement, which repair, the clock
# tree and the hold buffers grow by about a third before the final layout.
set gate_count [llength $spare_masters]
set cluster_count [expr {int(ceil($spare_fraction * $cell_count / $gate_count))}]

# Halves along the longer side, cut in proportion to the clusters that each
# half gets, so that every cluster serves about as many logic cells.
proc spare_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $first / $count)}]
  return [concat [spare_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [spare_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# cluster shape
# two rows, the tie cell first
set cluster_masters [concat [list $tie_master] $spare_masters]
set widest [tcl::mathfunc::max {*}[lmap master $cluster_masters {$master getWidth}]]
set row_limit [expr {$cluster_width / 2 + $widest}]
set shape {}
set x 0
set line 0
set shape_width 0
foreach master $cluster_masters {
  if {$x > 0 && $x + [$master getWidth] > $row_limit} {
    set x 0
    incr line
  }
  lappend shape [list $master $x $line]
  incr x [$master getWidth]
  set shape_width [expr {max($shape_width, $x)}]
}
set shape_height [expr {($line + 1) * $row_dbu}]

set row_orient [dict create]
foreach core_row [$block getRows] {
  dict set row_orient [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}

# clusters
# Each cluster goes to the logic cell nearest the middle of its group whose
# surroundings hold the whole cluster clear of the keep-outs.
set spare_insts {}
set spare_nets {}
set index 0
foreach group [spare_groups $cells $cluster_count] {
  set middle_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
  set nearest [lsort -real -index 2 [lmap item $group {
    list {*}$item [expr {hypot([lindex $item 0] - $middle_x, [lindex $item 1] - $middle_y)}]
  }]]
  set origin {}
  foreach item $nearest {
    lassign $item x y
    set x0 [expr {[$core xMin] + round(($x - $shape_width / 2 - [$core xMin]) / double($site_dbu)) * $site_dbu}]
    set y0 [expr {[$core yMin] + round(($y - $shape_height / 2 - [$core yMin]) / double($row_dbu)) * $row_dbu}]
    if {[spare_box_free $keepouts $core $x0 $y0 [expr {$x0 + $shape_width}] [expr {$y0 + $shape_height}]]} {
      set origin [list $x0 $y0]
      break
    }
  }
  if {$origin == {}} {
    error "spare cells: no room for cluster $index near ([expr {round($middle_x)}] [expr {round($middle_y)}])"
  }
  lassign $origin x0 y0

  set low [odb::dbNet_create $block ${spare_prefix}${index}_low]
  lappend spare_nets $low
  set slot 0
  foreach item $shape {
    lassign $item master offset line
    if {$master == $tie_master} {
      set name ${spare_prefix}${index}_tie
    } else {
      set name ${spare_prefix}${index}_$slot
      incr slot
    }
    set inst [odb::dbInst_create $block $master $name]
    set y [expr {$y0 + $line * $row_dbu}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {$master == $tie_master ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend spare_insts $inst
  }
  incr index
}

# supplies and dont_touch
# The rules of the power grid stage are kept in the database.
if {[llength [$block getGlobalConnects]] == 0} {
  error "spare cells: the database holds no supply connection rules"
}
global_connect
set_dont_touch [lmap object [concat $spare_insts $spare_nets] {$object getName}]
foreach object [concat $spare_insts $spare_nets] {
  if {![$object isDoNotTouch]} {
    error "spare cells: [$object getName] is not dont_touch"
  }
}
set spare_count 0
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      error "spare cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  if {[$inst getMaster] != $tie_master} {
    incr spare_count
  }
}
puts [format "spare cells: %d in %d clusters of %d, %.2f%% of %d cells" $spare_count $cluster_count \
  $gate_count [expr {100.0 * $spare_count / $cell_count}] $cell_count]
