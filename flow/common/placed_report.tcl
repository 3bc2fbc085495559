# Placed design figures

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cells and areas
set cell_area 0.0
set macro_area 0.0
set counts [dict create all 0 logic 0 flops 0 buffers 0 ties 0 gates 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  dict incr counts all
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    dict incr counts flops
  }
  if {[string match sg13g2_*lgcp* $name]} {
    dict incr counts gates
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Sum the rows, which leave out macros, their keep-outs and the top's channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
puts [format "Cells: %d placed, %d logic (no buffers or ties), %d flops, %d clock gates, %d buffers, %d ties" \
  [dict get $counts all] [dict get $counts logic] [dict get $counts flops] [dict get $counts gates] \
  [dict get $counts buffers] [dict get $counts ties]]
puts [format "Utilization: %.0f um2 of cells, %.1f%% of the core less macros, %.1f%% of the rows" \
  $cell_area [expr {100 * $cell_area / ($core_area - $macro_area)}] [expr {100 * $cell_area / $row_area}]]

# Report each fence's own share, and the rest's when there is one fence
set regions [$block getRegions]
set fenced_area 0.0
set fenced_free 0.0
foreach region $regions {
  set group [lindex [$region getGroups] 0]
  set inside 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set inside [expr {$inside + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set box [lindex [$region getBoundaries] 0]
  set free [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
    set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * double($dy) / ($dbu * $dbu)}]
    }
  }
  puts [format "Region %s: %.1f%% of its core less macros" [$region getName] [expr {100 * $inside / $free}]]
  set fenced_area [expr {$fenced_area + $inside}]
  set fenced_free [expr {$fenced_free + $free}]
}
if {[llength $regions] == 1} {
  puts [format "Outside the region: %.1f%% of the core less macros" \
    [expr {100 * ($cell_area - $fenced_area) / ($core_area - $macro_area - $fenced_free)}]]
}

# Report the worst setup paths at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -corner slow \
  > $::env(REPORTS_DIR)/3_placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -corner slow \
  > $::env(REPORTS_DIR)/3_placed_setup_ends.rpt
