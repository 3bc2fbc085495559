# Open the TopMetal1 corridor in the slice's abstract

# The abstract covers every used layer with one obstruction. Split the
# TopMetal1 obstruction around the widest gap between the slice's own
# TopMetal1 supply pins, so that the top may run its trunk through there.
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
set straps [lsort -real -index 0 $straps]
set gap 0.0
for {set index 1} {$index < [llength $straps]} {incr index} {
  set left [lindex $straps [expr {$index - 1}] 1]
  set right [lindex $straps $index 0]
  if {$right - $left > $gap} {
    set gap [expr {$right - $left}]
    set corridor [list $left $right]
  }
}
if {$gap < 20.0} {
  error "no TopMetal1 corridor found in $path"
}

# Split the obstruction
set result {}
set in_obs 0
set layer ""
set split 0
lassign $corridor left right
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
    incr split
    if {$lx < $left && $ux > $right} {
      lappend result "${indent}RECT $lx $ly $left $uy ;"
      lappend result "${indent}RECT $right $ly $ux $uy ;"
      continue
    }
  }
  lappend result $line
}
if {$split == 0} {
  error "no TopMetal1 obstruction in $path"
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
puts [format "Opened a %.2f um TopMetal1 corridor at x = %.2f to %.2f um in %s" $gap {*}$corridor $path]
