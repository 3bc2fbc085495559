# Slice placement and top regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the slices by their master, in instance order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htr_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 4} {
  error "expected four htr_slice instances, found [llength $slices]"
}

# Stack the slices on the west side, slice 0 at the south
# The strip for the lane and tuning buffers stays free between them and the
# west edge.
set slice_x [expr {$core_lx + $::env(WEST_STRIP)}]
set slice_height [expr {[[[lindex $slices 0 1] getMaster] getHeight] / double($dbu)}]
set slice_width [expr {[[[lindex $slices 0 1] getMaster] getWidth] / double($dbu)}]
set pitch [expr {$slice_height + $::env(SLICE_CHANNEL)}]
set index 0
foreach entry $slices {
  lassign $entry name inst
  place_macro -macro_name $name -orientation R0 \
    -location [list $slice_x [expr {$core_ly + $index * $pitch}]]
  $inst setPlacementStatus FIRM
  puts "Placed $name at [$inst getLocation]"
  incr index
}
set slice_ux [expr {$slice_x + $slice_width}]
puts [format "West strip %.2f um and east column %.2f um wide" $::env(WEST_STRIP) [expr {$core_ux - $slice_ux}]]
