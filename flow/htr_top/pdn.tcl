# Top power grid

# Connect cell and slice supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Find the slices, the west strip and the east column
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htr_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "expected four htr_slice instances, found [llength $slices]"
}
set slice_lx {}
set slice_ux {}
foreach slice $slices {
  if {[$slice getOrient] ne "R0"} {
    error "[$slice getName] stands in [$slice getOrient], the grid expects R0"
  }
  lappend slice_lx [expr {[[$slice getBBox] xMin] / double($dbu)}]
  lappend slice_ux [expr {[[$slice getBBox] xMax] / double($dbu)}]
}
if {[llength [lsort -unique $slice_lx]] != 1} {
  error "the slices do not stand in one column: x = $slice_lx"
}
set slice_lx [lindex $slice_lx 0]
set slice_ux [lindex $slice_ux 0]
puts [format "West strip %.2f um wide, east column %.2f um wide" \
  [expr {$slice_lx - $core_lx}] [expr {$core_ux - $slice_ux}]]

# Find the corridors between the slice's TopMetal1 pins
# A corridor is a gap at least twice as wide as the usual gap between
# neighbouring pins, as the slice's abstract opens it.
set master [[lindex $slices 0] getMaster]
set pins {}
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pins [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}
set pins [lsort -real -index 0 $pins]
set gaps {}
for {set index 1} {$index < [llength $pins]} {incr index} {
  set left [lindex $pins [expr {$index - 1}] 1]
  set right [lindex $pins $index 0]
  lappend gaps [list [expr {$slice_lx + $left}] [expr {$slice_lx + $right}] [expr {$right - $left}]]
}
set widths [lsort -real [lmap gap $gaps {lindex $gap 2}]]
set usual [lindex $widths [expr {[llength $widths] / 2}]]
set corridors {}
foreach gap $gaps {
  if {[lindex $gap 2] >= 2 * $usual} {
    lappend corridors $gap
  }
}
if {[llength $corridors] < 2} {
  error "found [llength $corridors] TopMetal1 corridors in the slice, expected several"
}

# Trunk sizes
# Trunks stand 5 um from the slice's straps and from each other, like the
# TopMetal2 lines that TM2.bR governs. The strip is too narrow for that, so
# its pair keeps 2 um from each other (TopMetal1 spacing is 1.64 um) and
# 4 um from the ring and the slices. At 2 or 3 um from either, pdngen left
# a strip trunk without vias to the rails and could not repair the strip.
# The column pair takes a tenth of the column's width, and the rest routes
# signals. A fifth gave the same drop on the trial outline.
# No line is wider than 30 um, since the kit asks for slits in a plate over
# 35 um square.
set clearance 5.0
set widest 30.0
set strip_spacing 2.0
set strip_clearance 4.0
set column_share 0.1
set ring_offset 1.0

# Place each trunk pair: VDD west, VSS east, with its centres
set trunks {}
foreach gap $corridors {
  lassign $gap left right width
  set trunk_width [expr {min($widest, floor(10 * ($width - 3 * $clearance) / 2) / 10.0)}]
  lappend trunks [list [expr {$left + $clearance + $trunk_width / 2}] \
    [expr {$right - $clearance - $trunk_width / 2}] $trunk_width]
}
set strip_lx [expr {$core_lx - $ring_offset + $strip_clearance}]
set strip_width [expr {floor(10 * ($slice_lx - $strip_lx - $strip_spacing - $strip_clearance) / 2) / 10.0}]
set rail_extension {}
if {$strip_width >= 2.0} {
  set trunks [linsert $trunks 0 [list \
    [expr {$strip_lx + $strip_width / 2}] \
    [expr {$slice_lx - $strip_clearance - $strip_width / 2}] $strip_width]]
} else {
  puts "The west strip is too narrow for a trunk pair, so its rails reach the ring"
  set rail_extension -extend_to_core_ring
}
set column_width [expr {floor(10 * ($core_ux - $slice_ux) * $column_share / 2) / 10.0}]
set column_centre [expr {($slice_ux + $core_ux) / 2}]
lappend trunks [list \
  [expr {$column_centre - ($column_width + $clearance) / 2}] \
  [expr {$column_centre + ($column_width + $clearance) / 2}] $column_width]
set total 0.0
foreach trunk $trunks {
  lassign $trunk vdd vss width
  set total [expr {$total + $width}]
  puts [format "Trunk pair: VDD at x = %.2f um, VSS at x = %.2f um, %.1f um wide" $vdd $vss $width]
}
puts [format "TopMetal1 trunks: %.1f um per rail in %d pairs" $total [llength $trunks]]

# Ring in the margin outside the core
# pdngen sizes the ring by its wider layer on all four sides, so both layers
# take the width that the narrower margin allows.
set die [$block getDieArea]
set margin [expr {min([$core xMin] - [$die xMin], [$die xMax] - [$core xMax], \
  [$core yMin] - [$die yMin], [$die yMax] - [$core yMax]) / double($dbu)}]
set ring_width [expr {floor(10 * ($margin - $ring_offset - $clearance) / 2) / 10.0}]
puts [format "Ring: %.1f um on TopMetal1 and TopMetal2" $ring_width]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $clearance -core_offsets $ring_offset

# Rails, trunks and TopMetal2 straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins {*}$rail_extension
foreach trunk $trunks {
  lassign $trunk vdd vss width
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing [expr {$vss - $vdd - $width}] \
    -pitch [expr {2 * ($vss - $vdd + $width)}] -offset [expr {$vdd - $core_lx}] -number_of_straps 1 \
    -starts_with POWER -extend_to_core_ring
}
# Keep the last pair clear of the ring as well as the first
set strap_width 20.0
set strap_pitch 80.0
set core_height [expr {[$core dy] / double($dbu)}]
set strap_pairs [expr {int(($core_height - 2 * $clearance - 2 * $strap_width - $clearance) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $clearance \
  -pitch $strap_pitch -offset [expr {$strap_width / 2 + $clearance}] -number_of_straps $strap_pairs \
  -extend_to_core_ring
puts [format "TopMetal2 straps: %d pairs, %.1f um wide at a %.1f um pitch" $strap_pairs $strap_width $strap_pitch]

# Keep the via stacks to the rails narrow
# A stack as wide as a trunk would cut the Metal2 and Metal4 tracks under
# it at every rail, in the column and the strip, which route signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the TopMetal2 straps to the slices' TopMetal1 pins
define_pdn_grid -name slice -macro -cells htr_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
