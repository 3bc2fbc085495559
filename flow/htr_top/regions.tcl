# Top placement regions

# Buffer the ports here
# The flow would buffer them after this hook, too late for the lane and
# tuning buffers to join the strip.
buffer_ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Find the slices, south to north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htr_slice"} {
    lappend slices [list [[$inst getBBox] yMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4} {
  error "expected four htr_slice instances, found [llength $slices]"
}
set strip_ux [[[lindex $slices 0] getBBox] xMin]
set column_lx [[[lindex $slices 0] getBBox] xMax]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    return ""
  }
  return $net
}

# Seed the column's groups from the hierarchy
# The result merge stays whole in the event group. Its round-robin grant
# reads and updates all four FIFOs in one cycle, and with each FIFO beside
# its slice that loop spanned 2.5 mm (-1.72 ns at placement). The event
# formatter is left free, so that the store's cells can join its rows.
set group [dict create]
foreach {module name} {
  u_result_merge event
  u_timebase schedule
  u_search_sched schedule
  u_reg_host north
  u_reg_core north
  u_mbist north
  u_host_reset_sync north
} {
  set found 0
  foreach modinst [$block getModInsts] {
    if {[$modinst getName] eq $module} {
      foreach inst [[$modinst getMaster] getLeafInsts] {
        dict set group [$inst getName] $name
      }
      set found 1
    }
  }
  if {!$found} {
    error "no module instance $module"
  }
}

# Put the lane and tuning port buffers in the strip
foreach bterm [$block getBTerms] {
  if {![string match {lane_*} [$bterm getName]] && ![string match {tune_*} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    dict set group [[$iterm getInst] getName] strip
  }
}

# Give each cell on the nets of one slice alone to that slice
# This takes the clock gate, the register-bus, search and BIST stages and
# the register port's reply stage of each slice beside it.
set merge {}
foreach modinst [$block getModInsts] {
  if {[$modinst getName] eq "u_result_merge"} {
    foreach inst [[$modinst getMaster] getLeafInsts] {
      dict set merge [$inst getName] 1
    }
  }
}
set index 0
foreach slice $slices {
  foreach pin [$slice getITerms] {
    set net [signal_net $pin]
    if {$net eq ""} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getInst] ne $slice} {
        incr others
      }
    }
    if {$others > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || [dict exists $merge $name]} {
        continue
      }
      if {[dict exists $group $name] && [dict get $group $name] eq "strip"} {
        continue
      }
      dict set group $name slice$index
    }
  }
  incr index
}

# Put each clock gate beside its registers
# A gate whose registers all joined one slice's group, such as the reply
# stage's data gates, would otherwise stay at the north with its module, and
# its gated clock would run up to 2.5 mm down the column (hold -0.42 ns at
# global route in the eighth pass).
set moved 0
foreach inst [$block getInsts] {
  if {![string match {*lgcp*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [signal_net [$inst findITerm GCLK]]
  if {$net eq ""} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getInst] ne $inst} {
      lappend sinks [expr {[dict exists $group $name] ? [dict get $group $name] : ""}]
    }
  }
  set sinks [lsort -unique $sinks]
  if {[llength $sinks] == 1 && [string match {slice*} [lindex $sinks 0]]} {
    dict set group [$inst getName] [lindex $sinks 0]
    incr moved
  }
}
puts "Put $moved clock gates with their registers in a slice's group"

# Make a row of each data bit of the event store
# The store holds 30 entries of 64 bits, each entry behind a clock gate and
# read through a one-hot select. Left to the placer, it fills the middle of
# the column as one block, and over 1,000 nets then cross it lengthwise
# against about 660 vertical tracks. Rows by entry do not help, since
# synthesis joins the 30 entries of each bit in a different order. Each
# bit's flops, which share their D net, and its read tree do belong
# together, so the store is laid out by bit: a bit's write net and read tree
# stay in its row, and only the selects and the gated clocks run along the
# column.
set rows {}
set bit_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_event_fmt/store*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
    dict lappend bit_flops [$net getName] $inst
  }
}
set bits {}
dict for {net flops} $bit_flops {
  set driver ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  lappend bits [list $driver $flops]
}
foreach bit [lsort -dictionary -index 0 $bits] {
  lassign $bit driver flops
  set name row[llength $rows]
  lappend rows $name
  foreach flop $flops {
    dict set group [$flop getName] $name
  }
}
puts "Found [llength $rows] data bits of the event store, [llength [lindex $bits 0 1]] flops each"

# List each free cell's neighbours over nets of up to 16 pins
# Resets, scan enables and clocks reach everything and carry no vote.
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $group [$inst getName]]} {
    continue
  }
  set near {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net eq "" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![[[$other getInst] getMaster] isBlock]} {
        lappend near [[$other getInst] getName]
      }
    }
  }
  dict set neighbours [$inst getName] $near
}

# Let each free cell join the group that most of its neighbours are in
for {set round 0} {$round < 30} {incr round} {
  set joined [dict create]
  dict for {name near} $neighbours {
    if {[dict exists $group $name]} {
      continue
    }
    set votes [dict create]
    foreach other $near {
      if {[dict exists $group $other]} {
        dict incr votes [dict get $group $other]
      }
    }
    set best ""
    set most 0
    dict for {candidate count} $votes {
      if {$count > $most} {
        set best $candidate
        set most $count
      }
    }
    if {$best ne "" && $best ne "strip"} {
      dict set joined $name $best
    }
  }
  if {[dict size $joined] == 0} {
    break
  }
  set group [dict merge $group $joined]
}

# Put the cells left over with the event store, which is at the middle
set leftover 0
set areas [dict create strip 0.0 slice0 0.0 slice1 0.0 slice2 0.0 slice3 0.0 event 0.0 schedule 0.0 north 0.0]
foreach name $rows {
  dict set areas $name 0.0
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $group [$inst getName]]} {
    dict set group [$inst getName] event
    incr leftover
  }
  set name [dict get $group [$inst getName]]
  dict set areas $name [expr {[dict get $areas $name] + [cell_area $inst]}]
  dict lappend members $name $inst
}
puts "Sorted the cells into groups after $round rounds, $leftover left over"
foreach name {strip slice0 slice1 slice2 slice3 event schedule north} {
  puts [format "  %-8s %6d cells %9.0f um2" $name [llength [dict get $members $name]] [expr {[dict get $areas $name] / $dbu / $dbu}]]
}
set row_cells 0.0
foreach name $rows {
  set row_cells [expr {$row_cells + [dict get $areas $name]}]
}
puts [format "  %d rows %9.0f um2" [llength $rows] [expr {$row_cells / $dbu / $dbu}]]

# Stack the column south to north at one density
# The merge, the rest of the event formatter and its output stage stand at
# the middle by the event pins, between the two halves of the store. The
# timebase and scheduler follow, and the register port and BIST end the
# stack under the north pins.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set band_width [expr {double($core_ux - $column_lx)}]
set column_area [expr {$band_width * ($core_uy - $core_ly)}]
set column_cells $row_cells
foreach name {slice0 slice1 slice2 slice3 event schedule north} {
  set column_cells [expr {$column_cells + [dict get $areas $name]}]
}
set density [expr {$column_cells / $column_area}]
puts [format "Column %.2f um wide at %.1f%% density" [expr {$band_width / $dbu}] [expr {100 * $density}]]

set half [expr {[llength $rows] / 2}]
set parts [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]]

# Join the rows into blocks of up to four bits
# A single row was too thin for the buffers that placement repair adds
# (rows by entry, about 50 um high, were up to 103% full, DPL-0016).
set stack {}
foreach part $parts {
  set count [expr {([llength $part] + 3) / 4}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $part] / $count}]
    set last [expr {($index + 1) * [llength $part] / $count - 1}]
    set name bank[llength $stack]
    dict set areas $name 0.0
    dict set members $name {}
    foreach row [lrange $part $first $last] {
      dict set areas $name [expr {[dict get $areas $name] + [dict get $areas $row]}]
      dict lappend members $name {*}[dict get $members $row]
    }
    lappend stack $name
  }
}
set stack [concat [lrange $stack 0 [expr {[llength $stack] / 2 - 1}]] event \
  [lrange $stack [expr {[llength $stack] / 2}] end] schedule north]

proc snap_row {y base height} {
  return [expr {$base + round(($y - $base) / double($height)) * $height}]
}

# Lay out the stack, then lay it out again with each slice's own cells in
# the item beside the slice's pins
set extra [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set total 0.0
  foreach name $stack {
    set area [dict get $areas $name]
    if {[dict exists $extra $name]} {
      set area [expr {$area + [dict get $extra $name]}]
    }
    dict set item_area $name $area
    set total [expr {$total + $area}]
  }
  set spans {}
  set filled 0.0
  set ly $core_ly
  foreach name $stack {
    set filled [expr {$filled + [dict get $item_area $name]}]
    set uy [snap_row [expr {$core_ly + ($core_uy - $core_ly) * $filled / $total}] $core_ly $row_height]
    dict set spans $name [list $ly $uy]
    set ly $uy
  }
  set extra [dict create]
  set beside [dict create]
  for {set index 0} {$index < 4} {incr index} {
    set sum 0.0
    set count 0
    foreach iterm [[lindex $slices $index] getITerms] {
      if {[signal_net $iterm] ne ""} {
        set sum [expr {$sum + [lindex [$iterm getAvgXY] 2]}]
        incr count
      }
    }
    set pins_y [expr {$sum / $count}]
    dict for {name span} $spans {
      lassign $span ly uy
      if {$pins_y >= $ly && $pins_y < $uy} {
        dict set beside $index $name
        set previous [expr {[dict exists $extra $name] ? [dict get $extra $name] : 0.0}]
        dict set extra $name [expr {$previous + [dict get $areas slice$index]}]
      }
    }
  }
}
dict for {index name} $beside {
  dict lappend members $name {*}[dict get $members slice$index]
  puts "Cells of slice $index join $name"
}

proc draw_region {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set area [expr {$area + [cell_area $inst]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %-8s %5d cells, %4.1f%% of its area, y %.2f to %.2f um" $name [llength $insts] \
    [expr {100 * $area / (($ux - $lx) * double($uy - $ly))}] [expr {$ly / double($dbu)}] [expr {$uy / double($dbu)}]]
}

# Draw the strip and the stack
draw_region $block strip [list $core_lx $core_ly $strip_ux $core_uy] [dict get $members strip]
foreach name $stack {
  lassign [dict get $spans $name] ly uy
  draw_region $block $name [list $column_lx $ly $core_ux $uy] [dict get $members $name]
}
