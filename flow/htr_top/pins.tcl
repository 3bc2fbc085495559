# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Find the slices by their master, in instance order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htr_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]

# Put each slice's lanes on the west edge beside that slice
set index 0
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set names {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend names lane_i\[$bit\] lane_q\[$bit\]
  }
  for {set bit [expr {28 * $index}]} {$bit < 28 * ($index + 1)} {incr bit} {
    lappend names tune_chan\[$bit\]
  }
  for {set bit [expr {4 * $index}]} {$bit < 4 * ($index + 1)} {incr bit} {
    lappend names lane_stb\[$bit\] tune_load\[$bit\]
  }
  set_io_pin_constraint -region left:$ly-$uy -pin_names $names
  incr index
}

# Put the core clock and reset at the middle of the east edge
set middle [expr {($die_ly + $die_uy) / 2}]
set_io_pin_constraint -region right:[expr {$middle - 40.0}]-[expr {$middle + 40.0}] \
  -pin_names {clk rst_n}

# Put the event stream on the east edge around them
set_io_pin_constraint -region right:[expr {$middle - 400.0}]-[expr {$middle + 400.0}] \
  -pin_names [port_names {evt_*}]

# Put the register port and the test pins on the north edge
set north [port_names {hclk hrst_n host_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:* -pin_names $north
