# Supply taps of the top

# Print the sign-off feed points of each rail
# Each rail enters at its TopMetal2 ring segments on the north and south
# edges, above three of its own full-height TopMetal1 trunks: those nearest
# to a sixth, a half and five sixths of the core's width, so that each tap
# feeds about a third of the load.
read_db $::env(TAPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set targets {}
foreach share {0.1667 0.5 0.8333} {
  lappend targets [expr {[$core xMin] + $share * [$core dx]}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set trunks {}
  set rings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "TopMetal1" && [$box getDY] > 0.8 * [$core dy] \
          && [$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
        lappend trunks $x
      }
      if {$layer eq "TopMetal2" && [$box getDX] > 0.8 * [$core dx] \
          && ($y < [$core yMin] || $y > [$core yMax])} {
        lappend rings $y
      }
    }
  }
  set trunks [lsort -integer -unique $trunks]
  set rings [lsort -integer -unique $rings]
  if {[llength $trunks] < 3 || [llength $rings] != 2} {
    error "$net_name: expected three or more trunks and two ring sides, found [llength $trunks] and [llength $rings]"
  }

  # Pick the trunk nearest each target
  set taps {}
  foreach target $targets {
    set best [lindex $trunks 0]
    foreach x $trunks {
      if {abs($x - $target) < abs($best - $target)} {
        set best $x
      }
    }
    if {$best in $taps} {
      error "$net_name: two taps fall on the trunk at x = [expr {$best / double($dbu)}] um"
    }
    lappend taps $best
  }
  puts [format "%s: %d trunks, taps at x = %s um" $net_name [llength $trunks] \
    [join [lmap x $taps {format %.2f [expr {$x / double($dbu)}]}] ", "]]

  set points {}
  foreach y $rings {
    foreach x $taps {
      lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
