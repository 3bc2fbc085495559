# Antenna diodes at the memories

# Add a diode beside each memory input and each gate that a memory drives
# The memories' abstracts carry no figure for their own wire behind a pin,
# which takes up to 41% of the antenna limit, so the router's antenna check
# and repair_antennas cannot see the whole ratio of a memory input. A gate
# that a memory drives is joined to the memory's driver only through the
# memory's own metal. A diode beside each of them protects the gate from the
# lowest metal, wherever the route goes.
#
# A memory input's diode takes the free site nearest its pin in the rows
# that face the pin, beyond the memories' keep-out, and is held there
# (FIRM), so that legalization moves the logic aside and not the diode,
# where the memories' address pins crowd together. A gate's diode takes the
# free site nearest the gate's pin in any row, and is held there too.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "the diode cell sg13g2_antennanp is not in the library"
}
set diode_width [$diode_master getWidth]
set count 0
set memories 0
set ::sram_diode_index 0
proc ::add_sram_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "sram_diode_$::sram_diode_index"]
  incr ::sram_diode_index
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

# The rows, and what fixed cells hold in each
set ::sram_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend ::sram_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site [$row getOrient]]
}
set ::sram_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::sram_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc ::site_free {y x0 x1} {
  if {![dict exists $::sram_taken $y]} {
    return 1
  }
  foreach span [dict get $::sram_taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# The free site nearest a point, among the rows beyond an edge of a macro:
# side is below, above, left or right of the macro's box, or any row
proc ::nearest_site {x y box side width} {
  set best ""
  set best_cost ""
  foreach row $::sram_rows {
    lassign $row rx0 ry0 rx1 ry1 site orient
    switch $side {
      below { set ok [expr {$ry1 <= [$box yMin]}] }
      above { set ok [expr {$ry0 >= [$box yMax]}] }
      left { set ok [expr {$rx1 <= [$box xMin]}] }
      right { set ok [expr {$rx0 >= [$box xMax]}] }
      any { set ok 1 }
    }
    if {!$ok} {
      continue
    }
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      continue
    }
    set start [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set x0 [expr {$start + $offset}]
      set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        if {$step > 1} {
          break
        }
        continue
      }
      if {$x0 < $rx0 || $x0 + $width > $rx1} {
        continue
      }
      if {[::site_free $ry0 $x0 [expr {$x0 + $width}]]} {
        set best [list $x0 $ry0 $orient]
        set best_cost $cost
        break
      }
    }
  }
  return $best
}

set gate_diodes {}
set pin_diodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr memories
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "pin [[$iterm getMTerm] getName] of [$inst getName] has no shape"
      }
      set edges [list \
        [list [expr {$x - [$box xMin]}] left] \
        [list [expr {[$box xMax] - $x}] right] \
        [list [expr {$y - [$box yMin]}] below] \
        [list [expr {[$box yMax] - $y}] above]]
      set side [lindex [lsort -integer -index 0 $edges] 0 1]
      set site [::nearest_site $x $y $box $side $diode_width]
      if {$site eq ""} {
        error "no free site faces pin [[$iterm getMTerm] getName] of [$inst getName]"
      }
      lassign $site sx sy orient
      set diode [::add_sram_diode $block $diode_master $net $sx $sy]
      $diode setOrient $orient
      $diode setLocation $sx $sy
      $diode setPlacementStatus FIRM
      dict lappend ::sram_taken $sy [list $sx [expr {$sx + $diode_width}]]
      lappend pin_diodes [list $diode $iterm]
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        lassign [$sink getAvgXY] found x y
        set site [::nearest_site $x $y $box any $diode_width]
        if {$site eq ""} {
          error "no free site near [[$sink getInst] getName]"
        }
        lassign $site sx sy orient
        set diode [::add_sram_diode $block $diode_master $net $sx $sy]
        $diode setOrient $orient
        $diode setLocation $sx $sy
        $diode setPlacementStatus FIRM
        dict lappend ::sram_taken $sy [list $sx [expr {$sx + $diode_width}]]
        lappend gate_diodes [list $diode $sink]
        incr count
      }
    }
  }
}
if {$memories != 3 || $count == 0} {
  error "found $memories memories and $count memory pins for diodes, expected 3 memories"
}
puts "Added $count antenna diodes at the memories: [llength $pin_diodes] at inputs, [llength $gate_diodes] at gates"

# Join the diodes to the rails and legalize them
global_connect
detailed_placement
check_placement -verbose

# Bring back a gate's diode that legalization left away from its gate
# Legalization moves gates aside from the held diodes. Each diode more than
# 10 um from its gate moves to the free site nearest the gate among all
# placed cells.
set micron [$block getDbUnitsPerMicron]
set ::sram_taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::sram_taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set moved 0
foreach pair $gate_diodes {
  lassign $pair diode iterm
  lassign [[$diode findITerm A] getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found px py
  if {abs($dx - $px) + abs($dy - $py) <= 10 * $micron} {
    continue
  }
  set box [$diode getBBox]
  set spans {}
  foreach span [dict get $::sram_taken [$box yMin]] {
    if {[lindex $span 2] ne [$diode getName]} {
      lappend spans $span
    }
  }
  dict set ::sram_taken [$box yMin] $spans
  set site [::nearest_site $px $py $box any $diode_width]
  if {$site eq ""} {
    error "no free site near [[$iterm getInst] getName]"
  }
  lassign $site sx sy orient
  $diode setPlacementStatus PLACED
  $diode setOrient $orient
  $diode setLocation $sx $sy
  $diode setPlacementStatus FIRM
  dict lappend ::sram_taken $sy [list $sx [expr {$sx + $diode_width}] [$diode getName]]
  incr moved
}
puts "Moved $moved diodes back beside their gates"
check_placement -verbose

# Report how far each diode sits from the pin it guards
foreach {kind pairs} [list inputs $pin_diodes gates $gate_diodes] {
  set worst 0
  set far 0
  foreach pair $pairs {
    lassign $pair diode iterm
    lassign [[$diode findITerm A] getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($micron)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 25} {
      incr far
    }
  }
  puts [format "Memory diodes at %s: the farthest %.1f um from its pin, %d over 25 um" $kind $worst $far]
}
