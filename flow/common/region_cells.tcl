# Region members

# Add new cells to the group of the region that holds them
# Repair and clock buffers join no group, so the legalizer would otherwise
# push them out of the region, far from the pins that they drive. A cell in
# no region joins the nearest one within 10 um, since beside a macro's pin
# at the region edge nothing else may be legal.
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set best ""
  foreach box $boxes {
    lassign $box lx ly ux uy group
    set distance [expr {max($lx - $x, $x - $ux, 0) + max($ly - $y, $y - $uy, 0)}]
    if {$distance <= $margin && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $group]
    }
  }
  if {$best ne ""} {
    [lindex $best 1] addInst $inst
    incr adopted
  }
}
puts "Added $adopted cells to region groups"
