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

# Find the slices by their master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "htr_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "expected four htr_slice instances, found [llength $slices]"
}
set column_lx [expr {[[[lindex $slices 0] getBBox] xMax] / double($dbu)}]

proc slice_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "htr_slice"} {
      return $iterm
    }
  }
  return ""
}

# Put each lane and tuning pin on the west edge level with its slice pin
# Each port's net runs to one slice pin, straight or through one register,
# so the port buffer and a few tens of microns of Metal3 lie between them.
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match {lane_*} [$bterm getName]] && ![string match {tune_*} [$bterm getName]]} {
    continue
  }
  set pin [slice_pin [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {$pin eq "" && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        set pin [slice_pin [$other getNet]]
      }
    }
  }
  if {$pin eq ""} {
    error "[$bterm getName] reaches no slice pin"
  }
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer Metal3 -location [list $die_lx $y] -force_to_die_boundary
  incr placed
}
puts "Placed $placed lane and tuning pins beside their slice pins"

# Put the core clock and reset at the middle of the east edge
set middle [expr {($die_ly + $die_uy) / 2}]
set_io_pin_constraint -region right:[expr {$middle - 40.0}]-[expr {$middle + 40.0}] \
  -pin_names {clk rst_n}

# Put the event stream on the east edge around them
set_io_pin_constraint -region right:[expr {$middle - 200.0}]-[expr {$middle + 200.0}] \
  -pin_names [port_names {evt_*}]

# Put the register port and the test pins on the north edge above the column
set north [port_names {hclk hrst_n host_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -region top:$column_lx-$die_ux -pin_names $north
