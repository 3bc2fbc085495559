# Layout picture by unit

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Hide the power grid, fill and blockages
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Blockages/*" visible false

# Show signal wiring faintly where the level is routed
# The routing layers are redrawn in a translucent grey, so the wiring reads
# as a texture under the unit colours instead of covering them.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Layers/*" visible false
if {$routed} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      gui::set_display_controls "Layers/[$layer getName]" visible true
      gui::set_display_controls "Layers/[$layer getName]" color "#a0a0a040"
    }
  }
}

# Leave room for the legend below the die
set pixel [expr {$die_width / $::env(PICTURE_WIDTH)}]
set text_size 11
set legend_rows 3
set legend_height [expr {($legend_rows + 0.6) * 1.7 * $text_size * $pixel}]
set legend_x [expr {[$die xMin] / double($dbu) + $text_size * $pixel}]
set legend_y [expr {[$die yMin] / double($dbu) - $legend_height}]
set legend_column 0
set legend_row 0
set coloured [dict create]

# Colour one unit and add it to the legend
# Every instance takes the first unit that claims it, so the order of the
# calls below decides overlaps (the kernels before the rest of the matcher).
proc colour_unit {group colour label pattern {extra {}}} {
  global block coloured pixel text_size legend_x legend_y legend_height \
    legend_rows legend_columns legend_column legend_row die_width
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $coloured $name]} {
      continue
    }
    if {![regexp $pattern $name] && [lsearch -exact $extra $name] < 0} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dict set coloured $name 1
    gui::highlight_inst $name $group
    incr count
  }
  set x [expr {$legend_x + $legend_column * $die_width / $legend_columns}]
  set y [expr {$legend_y + $legend_height * (1.0 - ($legend_row + 0.5) / $legend_rows)}]
  gui::add_label $x $y "\u25a0" "left center" $colour $text_size
  gui::add_label [expr {$x + 1.5 * $text_size * $pixel}] $y "$label ($count)" "left center" white $text_size
  incr legend_row
  if {$legend_row == $legend_rows} {
    set legend_row 0
    incr legend_column
  }
  puts [format "unit_picture: %-8s %-24s %6d cells" $colour $label $count]
}

# Colour the units of the level
# Group numbers pick the GUI's fixed highlight colours named here.
if {[$block getName] eq "htr_slice"} {
  set legend_columns 4
  colour_unit 2 cyan "hop kernels" {^u_matcher/g_kernel}
  colour_unit 3 magenta "matcher, other" {^u_matcher/}
  colour_unit 0 green "GFSK lanes" {^g_lane}
  colour_unit 1 yellow "lane allocator" {^u_alloc/}
  colour_unit 4 red "detect queue" {^u_det_queue/}
  colour_unit 8 orange "hit buffer" {^u_hit_buffer/}
  colour_unit 7 blue "piconet arbiter" {^u_arb/}
  colour_unit 12 pink "slice control" {^u_ctrl/}
  colour_unit 10 lime "BIST collar" {^u_bist/}
  colour_unit 11 teal "SRAM wrappers" {^u_(pico|hit|hyp)_ram/}
} else {
  set legend_columns 3
  colour_unit 0 green "result merge" {^u_result_merge/}
  colour_unit 1 yellow "event formatter" {^u_event_fmt/}
  colour_unit 3 magenta "register port" {^u_reg_(core|host)/}
  colour_unit 4 red "memory BIST" {^u_mbist/}
  colour_unit 2 cyan "search scheduler" {^u_search_sched/}
  colour_unit 8 orange "timebase" {^u_timebase/}
  colour_unit 12 pink "clock gates and tree" {^(clkbuf|clkload|cts|u_slice_gate)}
  set port_cells {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(lane|tune)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
  colour_unit 10 lime "port buffers" {^(input|output)[0-9]} $port_cells

  # Point at the west strip, which is only a few pixels wide at this size
  gui::add_label [expr {[$die xMin] / double($dbu) + 8 * $pixel}] \
    [expr {[$die yMin] / double($dbu) + 0.45 * $die_height}] \
    "\u25c0 port buffers" "left center" lime $text_size
}

# Colour the rest
colour_unit 13 brown "other cells" {.}

# Save the die and the legend strip
# The area is given because a session that never showed a window has no
# view size to draw into.
set area [list [expr {[$die xMin] / double($dbu)}] $legend_y \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts "unit_picture: writing $::env(PICTURE_PNG)"
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
