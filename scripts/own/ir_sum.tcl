# Static IR drop of one level at a scaled full-load power

proc need_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "ir: $name is not set"
  }
  return $::env($name)
}

proc need_file { path } {
  if { ![file readable $path] } {
    error "ir: $path does not exist"
  }
  return $path
}

# Read one instance power table, name and watts on each line
proc read_powers { path } {
  set powers {}
  set stream [open [need_file $path]]
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    if { [llength $fields] != 2 || ![string is double -strict [lindex $fields 1]] } {
      error "ir: $path: unparsed line '$line'"
    }
    dict set powers [lindex $fields 0] [lindex $fields 1]
  }
  close $stream
  return $powers
}

proc sum_powers { powers } {
  set sum 0.0
  dict for {name power} $powers {
    set sum [expr {$sum + $power}]
  }
  return $sum
}

# Save a picture of the VDD map when asked
# It needs a session started with -gui. Layers and cells are hidden, so only
# the map, the macros' outlines and the legend remain. The top's map is read
# on TopMetal2, where its taps are, and each of the six taps is labelled; the
# slice's on Metal1, its cells' rails, since its TopMetal1 pins barely drop.
proc save_ir_picture { net } {
  global level block dbu sources
  if { $net ne "VDD" || ![info exists ::env(IR_PICTURE)] } {
    return
  }
  set layer [expr {$level eq "htr_top" ? "TopMetal2" : "Metal1"}]
  gui::set_heatmap IRDrop Net VDD
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  if { $level eq "htr_top" } {
    # Each VSS tap stands just east of a VDD tap, so their labels part ways
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    foreach {rail side} {VDD right VSS left} {
      foreach point [dict get $sources $rail] {
        lassign $point x y
        set edge [expr {$y > $die_top / 2 ? "top" : "bottom"}]
        add_label -position [list $x $y] -anchor "$edge $side" -color white -size 14 "$rail tap"
      }
    }
  }
  set die [$block getDieArea]
  puts "ir: writing $::env(IR_PICTURE) ($layer)"
  save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 800 $::env(IR_PICTURE)
}

set level [need_env IR_LEVEL]
set scale [need_env IR_SCALE]
set supply [need_env IR_SUPPLY]
set out [need_env IR_OUT]
file mkdir $out

# Read the database alone
# No Liberty is read, so the solver takes the instance powers given here
# and nothing from the timer, which would otherwise be added to them.
set database [need_file [need_env IR_ODB]]
puts "ir: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the kit's resistances
# The flow's set_layer_rc leaves its wire estimates in the database (Metal1
# at ten times the kit's sheet resistance, vias at a tenth), so every layer
# is set again from the kit's technology LEF.
set tech_lef [need_file [file join [need_env PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]]
set stream [open $tech_lef]
set layer ""
set resistances {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
    set layer $name
  } elseif { $layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  } elseif { $layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value] } {
    dict set resistances $layer $value
  }
}
close $stream
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if { ![dict exists $resistances $name] } {
    error "ir: $tech_lef gives no resistance for $name"
  }
  [[ord::get_db_tech] findLayer $name] setResistance [dict get $resistances $name]
}
puts "ir: resistances (ohm per square or per cut) from $tech_lef: $resistances"
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Find the full-load power of each slice
set slice_totals {}
foreach {name path} [need_env IR_SLICE_POWERS] {
  dict set slice_totals $name [sum_powers [read_powers $path]]
  puts [format "ir: %s draws %.3f mW at full load" $name [expr {1e3 * [dict get $slice_totals $name]}]]
}

# Take the instance powers of the level
# The slice level carries the instances of the slice that draws the most.
# The top carries its own cells and each slice as one instance.
if { $level eq "htr_slice" } {
  set heaviest [lindex [lsort -stride 2 -index 1 -real -decreasing $slice_totals] 0]
  puts "ir: the slice level is solved with the powers of $heaviest"
  set powers [read_powers [dict get [need_env IR_SLICE_POWERS] $heaviest]]
} else {
  set powers [read_powers [need_env IR_TOP_POWERS]]
  dict for {name total} $slice_totals {
    if { ![dict exists $powers $name] } {
      error "ir: the top's power table has no instance $name"
    }
    dict set powers $name $total
  }
}

# Give each instance its scaled power
set expected 0.0
set missing 0
dict for {name power} $powers {
  if { [$block findInst $name] eq "NULL" } {
    incr missing
    continue
  }
  set scaled [expr {$scale * $power}]
  set_pdnsim_inst_power -inst $name -power $scaled
  set expected [expr {$expected + $scaled}]
}
if { $missing > 0 } {
  error "ir: $missing instances of the power table are not in $database"
}
puts [format "ir: expected power %.6e W (%s times full load, %d instances)" $expected $scale [dict size $powers]]

# Read the supply taps
# The top is fed at the sign-off sources of its configuration, six per rail
# on the TopMetal2 ring, which scripts/power_taps.tcl prints from the grid.
if { $level eq "htr_top" } {
  set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
  set config [need_file [file join $root signoff htr_top.toml]]
  set stream [open $config]
  set text [read $stream]
  close $stream
  set sources {}
  foreach net {VDD VSS} {
    if { ![regexp -line "^sources\\.$net\\s*=\\s*(.*)\$" $text -> list] } {
      error "ir: $config gives no sources.$net"
    }
    set points [regexp -all -inline {\[\s*"TopMetal2"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list]
    if { [llength $points] != 18 } {
      error "ir: sources.$net in $config has [expr {[llength $points] / 3}] TopMetal2 points, not six"
    }
    dict set sources $net [lmap {match x y} $points {list $x $y}]
  }
}

# Solve each rail
# The slice is fed over its whole TopMetal1 pin area.
foreach net {VDD VSS} {
  if { $level eq "htr_slice" } {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.csv
    save_ir_picture $net
    continue
  }

  # Find the full-height trunks and the ring, and check each tap against them
  set core [$block getCoreArea]
  set db_net [$block findNet $net]
  set trunks {}
  set rings {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if { $layer eq "TopMetal1" && [$box getDY] > 0.8 * [$core dy] && $x > [$core xMin] && $x < [$core xMax] } {
        lappend trunks [list [$box xMin] [$box xMax]]
      } elseif { $layer eq "TopMetal2" && [$box getDX] > 0.8 * [$core dx] && ($y < [$core yMin] || $y > [$core yMax]) } {
        lappend rings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "ir: $net has [llength $trunks] full-height TopMetal1 trunks inside the core"
  foreach point [dict get $sources $net] {
    lassign $point x y
    set on_ring 0
    foreach ring $rings {
      lassign $ring lx ly ux uy
      if { $x * $dbu > $lx && $x * $dbu < $ux && $y * $dbu > $ly && $y * $dbu < $uy } {
        set on_ring 1
      }
    }
    set on_trunk 0
    foreach trunk $trunks {
      lassign $trunk lx ux
      if { $x * $dbu > $lx && $x * $dbu < $ux } {
        set on_trunk 1
      }
    }
    if { !$on_ring || !$on_trunk } {
      error "ir: the $net tap at ($x, $y) um is not on a ring segment of $net above one of its trunks"
    }
  }

  # Write the taps: x, y, size in um and the rail's voltage
  # Each tap is a 6 um square.
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set taps $out/$net.taps
  set stream [open $taps w]
  foreach point [dict get $sources $net] {
    lassign $point x y
    puts $stream [format "%.3f, %.3f, 6.000, %.3f" $x $y $voltage]
  }
  close $stream
  puts "ir: $net taps at x = [join [lsort -real -unique [lmap point [dict get $sources $net] {lindex $point 0}]] {, }] um"
  analyze_power_grid -net $net -vsrc $taps -voltage_file $out/$net.csv

  save_ir_picture $net
}
puts "ir: $level done"
