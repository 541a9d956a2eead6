source [file join [file dirname [info script]] pair_setup.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps come in pairs, power then ground. The pitch is trimmed so that the
# first pair and the last pair both lie in the margin, where they feed the
# rails of the margin cells.
proc strap_pitch {length width spacing target} {
  set set_width [expr {2 * $width + $spacing}]
  set offset [expr {$width}]
  set span [expr {$length - 2 * $offset - $set_width}]
  set count [expr {max(1, round($span / $target))}]
  return [list [expr {round($span / $count / 0.01) * 0.01}] $offset]
}

# pair grid
# The rails of the margin cells reach the TopMetal2 straps through TopMetal1
# straps in the margins. Over the blocks pdngen cuts the TopMetal1 straps at
# the abstracts, and the TopMetal2 straps cross the blocks' own TopMetal1
# straps, which are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign [strap_pitch $die_width $topmetal1_strap_width $topmetal1_strap_spacing $topmetal1_strap_pitch] pitch offset
puts "TopMetal1 straps: pitch $pitch um, offset $offset um"
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -spacing $topmetal1_strap_spacing \
  -pitch $pitch -offset $offset -extend_to_boundary
lassign [strap_pitch $die_height $topmetal2_strap_width $topmetal2_strap_spacing $topmetal2_strap_pitch] pitch offset
puts "TopMetal2 straps: pitch $pitch um, offset $offset um"
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -spacing $topmetal2_strap_spacing \
  -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# block grid
define_pdn_grid -name blocks -macro -cells gangway_dcr -starts_with POWER
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen
check_supplies -floorplanning

save_stage 2_pdn
