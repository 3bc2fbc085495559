# Slice power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

# Corridor and strap sizes
# The top runs a VDD and a VSS trunk through each corridor, each 22.5 um
# wide, with 5 um between them and 5 um to the slice's own straps on either
# side. The corridors are spread evenly over the width, so no slice strap is
# more than half a corridor pitch from a trunk.
set corridor_count 6
set corridor_width 60.0
set strap_width 12.0
set strap_step 30.0

# Rails and TopMetal1 straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Fill each span between corridors with VDD and VSS straps in turn
# The outer straps of a span lie on its edges, so no rail ends in a long
# stub at the core edge. Offsets give a strap's centre, and sizes are kept
# on a 10 nm grid.
set corridor_pitch [expr {$core_width / $corridor_count}]
set span_lx $core_lx
for {set index 0} {$index <= $corridor_count} {incr index} {
  if {$index < $corridor_count} {
    set centre [expr {$core_lx + ($index + 0.5) * $corridor_pitch}]
    set span_ux [expr {round(100 * ($centre - $corridor_width / 2)) / 100.0}]
  } else {
    set span_ux $core_ux
  }
  set span [expr {$span_ux - $span_lx}]
  set pairs [expr {max(1, round((($span - $strap_width) / $strap_step + 1) / 2))}]
  set step [expr {floor(100 * ($span - $strap_width) / (2 * $pairs - 1)) / 100.0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -spacing [expr {$step - $strap_width}] -pitch [expr {2 * $step}] \
    -offset [expr {$span_lx - $core_lx + $strap_width / 2}] -number_of_straps $pairs
  puts [format "Slice straps: %d pairs from x = %.2f to %.2f um" $pairs $span_lx $span_ux]
  if {$index < $corridor_count} {
    puts [format "Slice corridor %d: x = %.2f to %.2f um" $index $span_ux [expr {$span_ux + $corridor_width}]]
  }
  set span_lx [expr {$span_ux + $corridor_width}]
}

# Keep the via stacks to the rails narrow
# A stack as wide as a strap would cut the Metal2 and Metal4 tracks under
# the whole strap at every rail. Ten columns match the first pass's 4 um
# straps, which held the slice's own drop far below its share.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10

# Metal5 straps across each SRAM
# Their supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins that the
# rails never reach.
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -spacing 5.5 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
