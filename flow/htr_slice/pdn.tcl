# Slice power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap geometry
# TopMetal1 straps are the slice's supply pins. A corridor at the middle of
# the slice stays free of them for the top's own TopMetal1 trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set strap_width 4.0
set strap_pitch 60.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set corridor 40.0
set corridor_lx [expr {($core_width - $corridor) / 2}]
set corridor_ux [expr {$corridor_lx + $corridor}]

# Count strap pairs outward from the corridor on each side
# Offsets give a strap's centre.
set pair_width [expr {$strap_pitch / 2 + $strap_width}]
set pairs [expr {int(($corridor_lx - $pair_width) / $strap_pitch) + 1}]
set west_offset [expr {$corridor_lx - $pair_width - ($pairs - 1) * $strap_pitch + $strap_width / 2}]
set east_offset [expr {$corridor_ux + $strap_width / 2}]

# Rails and TopMetal1 straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $west_offset -number_of_straps $pairs
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $east_offset -number_of_straps $pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
