# Top before the clock tree

source $::env(HTR_FLOW_DIR)/common/pre_cts.tcl

# Place a cell on the row nearest a point
proc ::place_on_row {block inst x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [[$inst getMaster] getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at x = $x"
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

source $::env(HTR_FLOW_DIR)/htr_top/slice_gates.tcl
source $::env(HTR_FLOW_DIR)/htr_top/clock_delay.tcl
