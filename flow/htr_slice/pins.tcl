# Slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep pins clear of the SRAMs at the corners
# The macros block Metal1 to Metal4 right up to the east and west edges.
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set top $die_uy
set bottom [expr {[$die yMin] / double($dbu) + 5.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  if {$lx > $die_lx + 50.0 && $ux < $die_ux - 50.0} {
    continue
  }
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$ly + $uy > $die_uy} {
    set top [expr {min($top, $ly - $::env(MACRO_KEEPOUT_Y))}]
  } else {
    set bottom [expr {max($bottom, $uy + $::env(MACRO_KEEPOUT_Y))}]
  }
}
if {$top < $bottom + 100.0} {
  error "no room for pins on the east and west edges ($bottom to $top um)"
}
puts [format "Side pins between y = %.1f and %.1f um" $bottom $top]

# Put lane samples and tuning words on the west edge, next to the top's port registers
set west_pins {}
foreach port [get_ports {lane_i* lane_q* lane_stb* tune_chan* tune_load*}] {
  lappend west_pins [get_name $port]
}
set_io_pin_constraint -region left:$bottom-$top -pin_names $west_pins

# Put the rest on the east edge, toward the top's column
set east_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $west_pins && [$block findBTerm $name] ne "NULL" \
      && [[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
    lappend east_pins $name
  }
}
set_io_pin_constraint -region right:$bottom-$top -pin_names $east_pins
puts "Pins: [llength $west_pins] west, [llength $east_pins] east"
