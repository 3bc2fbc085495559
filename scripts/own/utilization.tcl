# Utilization per level

set check utilization

# Targets of each level
set targets {slice 56.0 top 61.0}

# Each level may lie up to this many points below its target, as in the
# floorplan check in CI
set tolerance 1.0

set tree_cells {^sg13g2_(buf|inv|dlygate)}
set report {}

proc say { text } {
  puts $text
  lappend ::report $text
}

proc write_results { verdict figure limit } {
  file mkdir $::out
  set stream [open [file join $::out report.txt] w]
  puts $stream [join $::report "\n"]
  close $stream
  set line "$verdict $::check $figure limit=$limit"
  set stream [open [file join $::out summary.txt] w]
  puts $stream $line
  close $stream
  puts $line
}

proc box_um { box dbu } {
  return [list [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}

proc clip { box window } {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set x0 [expr { max($x0, $wx0) }]
  set y0 [expr { max($y0, $wy0) }]
  set x1 [expr { min($x1, $wx1) }]
  set y1 [expr { min($y1, $wy1) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Area covered by a set of boxes, overlaps counted once
proc union_area { boxes } {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if { $y1 <= $top } {
        continue
      }
      set covered [expr { $covered + $y1 - max($y0, $top) }]
      set top $y1
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

proc inside { point boxes } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Find the buffers and inverters of the clock tree
# They are traced back from every clock pin, so that a database after clock
# tree synthesis is measured as it stood before it.
proc clock_tree_cells { block } {
  set tree [dict create]
  set seen [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp $::tree_cells [[$inst getMaster] getName]] } {
        continue
      }
      dict set tree $inst 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $tree
}

proc measure { level block } {
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  set core [box_um [$block getCoreArea] $dbu]
  say ""
  say "== $level ([$block getName])"
  say [format "core %.2f %.2f %.2f %.2f um" {*}$core]

  # Sort the instances into macros, cells and physical-only cells
  puts "Tracing the clock tree"
  set tree [clock_tree_cells $block]
  set macros {}
  set cells {}
  set physical 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend macros $inst
    } elseif { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
      incr physical
    } elseif { [string match CORE* [$master getType]] && ![dict exists $tree $inst] } {
      lappend cells $inst
      if { ![$inst isPlaced] } {
        incr unplaced
      }
    }
  }
  if { [llength $cells] == 0 } {
    error "no standard cells in $level"
  }

  # Sum the cell area, every plain flop at the size of its scan flop
  set cell_area 0.0
  set scan_flops 0
  set plain_flops 0
  set areas [dict create]
  foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if { [string match sg13g2_sdf* $name] } {
      incr scan_flops
    } elseif { [string match sg13g2_df* $name] } {
      set scan [[$block getDataBase] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
      if { $scan eq "NULL" } {
        error "no scan flop stands for $name"
      }
      set master $scan
      incr plain_flops
    }
    if { ![dict exists $areas $master] } {
      dict set areas $master [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
    }
    set cell_area [expr { $cell_area + [dict get $areas $master] }]
  }
  say [format "standard cells %d, %.0f um2 (%d scan flops, %d plain flops at scan size)" \
    [llength $cells] $cell_area $scan_flops $plain_flops]
  say "left out: [dict size $tree] clock tree buffers and inverters, $physical fill, decap and antenna cells, $unplaced cells unplaced"
  if { $unplaced > 0 } {
    error "$unplaced standard cells are not placed"
  }

  # Take the macros out of the core
  set macro_boxes {}
  foreach inst $macros {
    set box [clip [box_um [$inst getBBox] $dbu] $core]
    if { $box ne "" } {
      lappend macro_boxes $box
    }
  }

  # Take the channels between stacked slices out as well
  set slices [lsort -real -index 1 [lmap inst $macros {
    if { [[$inst getMaster] getName] ne "htr_slice" } { continue }
    box_um [$inst getBBox] $dbu
  }]]
  set channels {}
  foreach lower [lrange $slices 0 end-1] upper [lrange $slices 1 end] {
    set channel [clip [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]] \
      [list [lindex $upper 0] -1e30 [lindex $upper 2] 1e30]]
    if { $channel ne "" } {
      lappend channels [clip $channel $core]
    }
  }
  set core_area [union_area [list $core]]
  set macro_area [union_area $macro_boxes]
  set channel_area [expr { [union_area [concat $macro_boxes $channels]] - $macro_area }]
  set available [expr { $core_area - $macro_area - $channel_area }]
  say [format "core area %.0f um2, macros %d covering %.0f um2, channels %d covering %.0f um2, left for cells %.0f um2" \
    $core_area [llength $macro_boxes] $macro_area [llength $channels] $channel_area $available]
  if { $available <= 0 } {
    error "no core area is left for standard cells"
  }
  set value [expr { 100.0 * $cell_area / $available }]
  say [format "utilization %.2f%% = %.0f / %.0f um2" $value $cell_area $available]

  # Show each placement region for reference
  foreach region [$block getRegions] {
    set bounds {}
    foreach boundary [$region getBoundaries] {
      set box [clip [box_um $boundary $dbu] $core]
      if { $box ne "" } {
        lappend bounds $box
      }
    }
    set parts {}
    foreach box $macro_boxes {
      foreach bound $bounds {
        set part [clip $box $bound]
        if { $part ne "" } {
          lappend parts $part
        }
      }
    }
    set area [expr { [union_area $bounds] - [union_area $parts] }]
    set used 0.0
    foreach inst $cells {
      lassign [box_um [$inst getBBox] $dbu] x0 y0 x1 y1
      if { [inside [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]] $bounds] } {
        set used [expr { $used + [dict get $areas [$inst getMaster]] }]
      }
    }
    if { $area > 0 } {
      say [format "  region %s: %.2f%% = %.0f / %.0f um2 (not judged)" [$region getName] [expr { 100.0 * $used / $area }] $used $area]
    }
  }
  return $value
}

# Read the levels to measure
set out [expr { [info exists env(OWN_OUT)] ? $env(OWN_OUT) : "build/own/$check" }]
set results {}
if { [catch {
  if { ![info exists env(OWN_DATABASES)] || [llength $env(OWN_DATABASES)] == 0 } {
    error "OWN_DATABASES names no database (level=path ...)"
  }
  foreach entry $env(OWN_DATABASES) {
    if { ![regexp {^(\w+)=(.+)$} $entry -> level path] } {
      error "cannot parse '$entry' in OWN_DATABASES"
    }
    if { ![dict exists $targets $level] } {
      error "no utilization target for the level $level"
    }
    if { ![file readable $path] } {
      error "$level database $path cannot be read"
    }
    puts "Reading the $level database $path"
    set db [odb::dbDatabase_create]
    if { [odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL" } {
      error "$path holds no design"
    }
    say "$level: $path"
    lappend results $level [measure $level [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
  }
} message] } {
  say "cannot run: $message"
  write_results FAIL "utilization=none %" "target-$tolerance"
  exit 1
}

# Hold each level near its target
say ""
set verdict PASS
set worst ""
foreach { level value } $results {
  set target [dict get $targets $level]
  set off [expr { $target - $value }]
  set ok [expr { $off <= $tolerance }]
  say [format "%s %s utilization %.2f%% (target %.1f%%, at least %.1f%%)" [expr { $ok ? "PASS" : "FAIL" }] $level $value $target [expr { $target - $tolerance }]]
  if { !$ok } {
    set verdict FAIL
  }
  if { $worst eq "" || $off > $worst_off } {
    set worst $level
    set worst_off $off
    set worst_value $value
  }
}
write_results $verdict [format "%s_utilization=%.2f %%" $worst $worst_value] \
  [format ">=%.1f" [expr { [dict get $targets $worst] - $tolerance }]]
exit [expr { $verdict ne "PASS" }]
