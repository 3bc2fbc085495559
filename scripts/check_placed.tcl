# Placement gate

source [file join [file dirname [info script]] checks.tcl]

# Warnings that the timer gives for a name that matches nothing
set no_match {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Read the flow settings, the placed database and its Liberty
read_settings [need_file CHECK_SETTINGS]
set logs [need_env CHECK_LOGS]
set database [need_file CHECK_ODB]
puts "Checking $database"
read_db $database
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]

# Match every name of the SDC, here and in the flow's own logs
check sdc_names {
  set sdc [need_env SDC_FILE]
  sta::redirect_string_begin
  set read_failed [catch { read_sdc $sdc } message]
  set warnings [sta::redirect_string_end]
  if { $read_failed } {
    error "read_sdc $sdc: $message"
  }
  set here [lsearch -all -inline -regexp [split $warnings "\n"] $no_match]
  set earlier {}
  set logged [glob -nocomplain -directory $logs 2_*.log 3_*.log]
  if { [llength $logged] == 0 } {
    error "no floorplan or placement logs in $logs"
  }
  foreach log $logged {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      if { [regexp $no_match $line] } {
        lappend earlier "[file tail $log]: $line"
      }
    }
    close $stream
  }
  set found [concat $here $earlier]
  list [expr { [llength $found] == 0 }] "[llength $found] names that match nothing in [file tail $sdc] and [llength $logged] flow logs[some $found]"
}

# Leave out scan inputs that wait for stitching, which drive no path until then,
# and while no chain is stitched, the scan outputs that they will drive
check unconstrained {
  set waiting {}
  set stitched 0
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      continue
    }
    if { [[$inst findITerm SCD] getNet] eq "NULL" } {
      dict set waiting "[string map {\\ {}} [$inst getName]]/SCD" 1
    } else {
      incr stitched
    }
  }
  if { $stitched == 0 } {
    foreach bterm [$block getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        dict set waiting [$bterm getName] 1
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set report [sta::redirect_string_end]
  set kind ""
  set found {}
  set unstitched 0
  foreach line [split $report "\n"] {
    if { [regexp {There (?:is|are) \d+ (unconstrained endpoint|unclocked register)} $line -> kind] } {
      continue
    }
    set name [string trim $line]
    if { $name eq "" || $kind eq "" } {
      continue
    }
    if { $kind eq "unconstrained endpoint" && [dict exists $waiting $name] } {
      incr unstitched
    } else {
      lappend found "$name ($kind)"
    }
  }
  list [expr { [llength $found] == 0 }] "[llength $found] unconstrained endpoints or unclocked registers, beside $unstitched unstitched scan pins[some $found]"
}

# Hold every macro inside the core, on the grid, in a legal orientation and clear of the others
check macros {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : "" } }] ""]
  set wrong {}
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if { ![$inst isPlaced] } {
      lappend wrong "$name unplaced"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend wrong "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend wrong "$name off the [um $grid] um grid"
    }
    set needs [dict get {R0 {} MX X MY Y R180 {X Y} R90 R90 R270 R90 MXR90 {X R90} MYR90 {Y R90}} $orient]
    foreach symmetry $needs {
      if { ![$master getSymmetry$symmetry] } {
        lappend wrong "$name $orient without symmetry $symmetry"
      }
    }
    if { ![$inst isFixed] } {
      lappend wrong "$name [$inst getPlacementStatus], not fixed"
    }
  }
  foreach first $macros {
    set one [$first getBBox]
    foreach second [lrange $macros [expr { [lsearch -exact $macros $first] + 1 }] end] {
      set other [$second getBBox]
      if { [$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax] } {
        lappend wrong "[$first getName] overlaps [$second getName]"
      }
    }
  }
  list [expr { [llength $wrong] == 0 }] "[llength $macros] macros, [llength $wrong] faults[some $wrong]"
}

# Connect every supply pin to a net
check supply_pins {
  set open {}
  set total 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        continue
      }
      incr total
      if { [$iterm getNet] eq "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list [expr { [llength $open] == 0 && $total > 0 }] "$total supply pins, [llength $open] on no net[some $open]"
}

# Trace each supply net with the cells not yet legalized, which floorplanning mode allows
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  check "grid_[$net getName]" {
    sta::redirect_string_begin
    set broken [catch { check_power_grid -floorplanning -net [$net getName] } message]
    set report [sta::redirect_string_end]
    set unconnected [regexp -all -line {Unconnected} $report]
    list [expr { !$broken }] [expr { $broken ? "$message, $unconnected unconnected shapes or instances" : "every shape connected" }]
  }
}

finish
