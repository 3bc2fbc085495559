# Antenna areas in the slice's abstract

# The abstract carries no antenna values, so the top's antenna check would
# see no gate behind a slice input. Each input pin gets the gate area of the
# cells that its net reaches inside the slice, and each output pin the
# diffusion area of the cell that drives it, both from the slice's database.
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set block [ord::get_db_block]

# Read the cells' antenna areas from their LEFs
# The database holds them too, but gives them to Tcl only through output
# arguments that it cannot fill. A pin takes the largest of its values over
# the layers.
set areas [dict create]
foreach path $::env(ANTENNA_LEFS) {
  set file [open $path]
  set macro ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
      continue
    }
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([\d.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
        dict set areas $key $value
      }
    }
  }
  close $file
}
if {[dict size $areas] == 0} {
  error "found no antenna areas in $::env(ANTENNA_LEFS)"
}

proc pin_area {iterm kind} {
  set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
  if {[dict exists $::areas $key]} {
    return [dict get $::areas $key]
  }
  return 0.0
}

# Sum the areas behind each pin
set gate_area [dict create]
set diff_area [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set area 0.0
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      set area [expr {$area + [pin_area $iterm ANTENNAGATEAREA]}]
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      set area [expr {$area + [pin_area $iterm ANTENNADIFFAREA]}]
    }
  }
  if {$area <= 0.0} {
    puts "Pin $name ($direction) has no antenna area behind it"
    continue
  }
  if {$direction eq "INPUT"} {
    dict set gate_area $name $area
  } else {
    dict set diff_area $name $area
  }
}
if {[dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
  error "found no gate area or no diffusion area behind the pins of $::env(DESIGN_NAME)"
}

# Write the areas into each pin, ahead of its shapes
# Values from an earlier run are dropped first, so the script can run again
# on the same abstract.
set path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set file [open $path]
set lines [split [read $file] "\n"]
close $file
set result {}
set pin ""
set written 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin ne "" && [regexp {^\s*(ANTENNAMODEL|ANTENNAGATEAREA|ANTENNADIFFAREA)\s} $line]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)PORT\s*$} $line -> indent]} {
    set shapes [lsearch -inline -regexp [lrange $lines $index end] {^\s*LAYER\s+\S+\s*;}]
    regexp {LAYER\s+(\S+)} $shapes -> layer
    if {[dict exists $gate_area $pin]} {
      lappend result "${indent}ANTENNAMODEL OXIDE1 ;"
      lappend result [format "%s  ANTENNAGATEAREA %.4f LAYER %s ;" $indent [dict get $gate_area $pin] $layer]
      incr written
    } elseif {[dict exists $diff_area $pin]} {
      lappend result [format "%sANTENNADIFFAREA %.4f LAYER %s ;" $indent [dict get $diff_area $pin] $layer]
      incr written
    }
    set pin ""
  }
  lappend result $line
}
set file [open $path w]
puts -nonewline $file [join $result "\n"]
close $file
puts "Wrote antenna areas into $written pins of $path ([dict size $gate_area] inputs, [dict size $diff_area] outputs)"
