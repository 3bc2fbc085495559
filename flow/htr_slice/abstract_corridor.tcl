# Open the TopMetal1 corridors in the slice's abstract

# The abstract covers every used layer with one obstruction. Cut the
# TopMetal1 obstruction at each corridor between the slice's own TopMetal1
# supply pins, so that the top may run its trunks through them.
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set file [open $path]
set lines [split [read $file] "\n"]
close $file

# Collect the TopMetal1 pin shapes
set pin ""
set layer ""
set straps {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*OBS} $line]} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$pin in {VDD VSS} && $layer eq "TopMetal1" \
      && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> lx ly ux uy]} {
    lappend straps [list $lx $ux]
  }
}
if {[llength $straps] < 4} {
  error "only [llength $straps] TopMetal1 supply pins in $path"
}

# Find the corridors
# A corridor is a gap at least twice as wide as the usual gap between
# neighbouring straps.
set straps [lsort -real -index 0 $straps]
set gaps {}
for {set index 1} {$index < [llength $straps]} {incr index} {
  set left [lindex $straps [expr {$index - 1}] 1]
  set right [lindex $straps $index 0]
  lappend gaps [list $left $right [expr {$right - $left}]]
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
  error "found [llength $corridors] TopMetal1 corridors in $path, expected several"
}

# Cut the obstruction at each corridor
set result {}
set in_obs 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  }
  if {$in_obs && $layer eq "TopMetal1" \
      && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent lx ly ux uy]} {
    set inside {}
    foreach gap $corridors {
      if {[lindex $gap 0] > $lx && [lindex $gap 1] < $ux} {
        lappend inside $gap
      }
    }
    if {[llength $inside] > 0} {
      set left $lx
      foreach gap $inside {
        lappend result "${indent}RECT $left $ly [lindex $gap 0] $uy ;"
        set left [lindex $gap 1]
        incr cut
      }
      lappend result "${indent}RECT $left $ly $ux $uy ;"
      continue
    }
  }
  lappend result $line
}
if {$cut != [llength $corridors]} {
  error "opened $cut of [llength $corridors] TopMetal1 corridors in $path"
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file

# Report each corridor
foreach gap $corridors {
  lassign $gap left right width
  puts [format "Opened a %.2f um TopMetal1 corridor centred at x = %.2f um (%.2f to %.2f) in %s" \
    $width [expr {($left + $right) / 2.0}] $left $right $path]
}
