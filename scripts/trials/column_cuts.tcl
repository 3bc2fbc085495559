# Nets across horizontal cuts of the top's east column, by kind
#
# Trial script (the top floorplan run record). Reads a placed top and, for
# horizontal lines across the east column every CUT_STEP um, counts the
# signal nets with pins on both sides of the line and at least one pin in
# the column. Each net is put in one class: the slice pin it reaches (by the
# pin's bus name), else the top unit of its driver. It then counts what two
# changes inside the top alone would leave at each line:
#   - a merge chained along the column: each slice's det_* bus joins the
#     chain beside its slice, so one record bus (the widest slice's det_*
#     nets) crosses a line that any det_* net of the placed top crosses;
#   - the slices' cfg_rdata, cfg_done and cfg_err, and the register port's
#     reply registers beside each slice (u_reg_core/reply_*), read through
#     an OR chain at each slice's stage, so one read bus (34 nets) crosses
#     such a line.
# Broadcast nets (one net to several slices) stay as they are in that
# count. A last count also leaves out every broadcast net, as if each slice
# made or loaded those inputs itself: a floor for the column as planned,
# whatever the slice could hold.
#
# Usage: openroad -no_init -exit scripts/trials/column_cuts.tcl
#   with CUTS_ODB (placed top), optional CUT_STEP (um, default 100) and
#   CUTS_OUT (report file). Fails on a database without four placed slices.

set path $::env(CUTS_ODB)
set step [expr { [info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 100.0 }]
set db [odb::dbDatabase_create]
if { [odb::read_db $db $path] eq "NULL" || [$db getChip] eq "NULL" } {
  error "$path holds no design"
}
set block [[$db getChip] getBlock]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_x1 [expr { [$core xMax] / $dbu }]
set core_y0 [expr { [$core yMin] / $dbu }]
set core_y1 [expr { [$core yMax] / $dbu }]

# The column starts at the slices' east edge
set slices {}
set col_x0 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "htr_slice" } {
    if { ![$inst isPlaced] } { error "slice [$inst getName] is not placed" }
    lappend slices [$inst getName]
    set box [$inst getBBox]
    set col_x0 [expr { max($col_x0, [$box xMax] / $dbu) }]
  }
}
if { [llength $slices] != 4 } { error "[llength $slices] slices, not 4" }
puts [format "top %s: column %.2f to %.2f um (%.2f um wide), core y %.2f to %.2f um" \
  $path $col_x0 $core_x1 [expr { $core_x1 - $col_x0 }] $core_y0 $core_y1]

proc pin_class { name } {
  # Bus name without the index, grouped by the slice port's kind
  regsub {\[.*$} $name {} base
  switch -glob -- $base {
    det_* { return det }
    cfg_rdata - cfg_done - cfg_err { return cfg_read }
    cfg_* { return cfg_write }
    srch_* { return srch }
    time_* { return time }
    bist_* { return bist }
    scan_* - rst_n - test_mode { return scan_reset }
    clk { return clock }
    default { return slice_other }
  }
}

proc unit_of { inst_name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)/} $inst_name -> unit] } { return $unit }
  return top_glue
}

# One record a net: class, y range, whether a pin is in the column, slices
set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type eq "POWER" || $type eq "GROUND" } { continue }
  set ys {}
  set in_col 0
  set class ""
  set reached {}
  set driver_unit ""
  foreach iterm [$net getITerms] {
    set loc [$iterm getAvgXY]
    if { [lindex $loc 0] } {
      set x [expr { [lindex $loc 1] / $dbu }]
      set y [expr { [lindex $loc 2] / $dbu }]
    } else {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
    lappend ys $y
    if { $x >= $col_x0 - 1.0 } { set in_col 1 }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] eq "htr_slice" } {
      set pc [pin_class [[$iterm getMTerm] getName]]
      if { $class eq "" || $class eq "clock" } { set class $pc }
      lappend reached [$inst getName]
    } elseif { [$iterm isOutputSignal] && $driver_unit eq "" } {
      set driver_unit [unit_of [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    if { $x >= $col_x0 - 1.0 } { set in_col 1 }
  }
  if { !$in_col || [llength $ys] < 2 } { continue }
  set reached [lsort -unique $reached]
  if { $class eq "" && [string match u_reg_core/reply_* [$net getName]] } {
    set class cfg_read
  } elseif { $class eq "" } {
    if { $type eq "CLOCK" || [regexp {clk|clock|gclk} [$net getName]] } {
      set class "clock_tree"
    } else {
      set class [expr { $driver_unit eq "" ? "top_port" : $driver_unit }]
    }
  } elseif { [llength $reached] > 1 } {
    set class "$class/broadcast"
  }
  lappend nets [list $class [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $reached]
}
puts "[llength $nets] signal nets with a pin in the column"

# Per-slice bus widths for the what-if (the read bus is 34 nets wide)
set width(cfg_read) 34
foreach kind {det} {
  set width($kind) 0
  foreach s $slices {
    set n 0
    foreach rec $nets {
      if { [lindex $rec 0] eq $kind && [lindex $rec 3] eq $s } { incr n }
    }
    set width($kind) [expr { max($width($kind), $n) }]
  }
  puts "widest slice bus of $kind: $width($kind) nets"
}

set lines {}
set peak_before 0
set peak_after 0
set peak_floor 0
for { set y [expr { $core_y0 + $step }] } { $y < $core_y1 } { set y [expr { $y + $step }] } {
  array unset count
  foreach rec $nets {
    lassign $rec class y0 y1
    if { $y0 < $y && $y1 > $y } {
      if { ![info exists count($class)] } { set count($class) 0 }
      incr count($class)
    }
  }
  set total 0
  foreach c [array names count] { incr total $count($c) }
  set after $total
  foreach kind {det cfg_read} {
    if { [info exists count($kind)] } {
      set after [expr { $after - $count($kind) + min($count($kind), $width($kind)) }]
    }
  }
  set floor $after
  foreach c [array names count] {
    if { [string match */broadcast $c] } { set floor [expr { $floor - $count($c) }] }
  }
  set parts {}
  foreach c [lsort [array names count]] { lappend parts "$c=$count($c)" }
  lappend lines [format "y %7.1f  crossing %4d  after both changes %4d  without broadcasts %4d  %s" \
    $y $total $after $floor [join $parts " "]]
  if { $total > $peak_before } { set peak_before $total; set peak_y $y }
  set peak_after [expr { max($peak_after, $after) }]
  set peak_floor [expr { max($peak_floor, $floor) }]
}
foreach line $lines { puts $line }
set width_um [expr { $core_x1 - $col_x0 }]
set summary [format "peak %d nets at y %.1f um (%.2f per um of column), %d after both changes (%.2f per um), %d also without broadcasts (%.2f per um); column %.2f um" \
  $peak_before $peak_y [expr { $peak_before / $width_um }] $peak_after [expr { $peak_after / $width_um }] \
  $peak_floor [expr { $peak_floor / $width_um }] $width_um]
puts $summary
if { [info exists ::env(CUTS_OUT)] } {
  set stream [open $::env(CUTS_OUT) w]
  puts $stream "top $path"
  puts $stream [join $lines "\n"]
  puts $stream $summary
  close $stream
}
