# Fence members

# Add new cells inside a fence to its group
# Repair and clock buffers join no group, so the legalizer would otherwise
# push them out of the fence, far from the pins that they drive. A cell up to
# 10 um outside counts as inside, since beside a macro's pin at the fence
# edge nothing else may be legal.
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set adopted 0
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} {
    continue
  }
  set group [lindex $groups 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin \
          && $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
        $group addInst $inst
        incr adopted
      }
    }
  }
}
puts "Added $adopted cells to fence groups"
