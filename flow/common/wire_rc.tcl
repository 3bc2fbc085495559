# Wire parasitics for estimates

# Scale the platform's layer model to sign-off's corners
# The platform's figures are nominal, and they give a via 2 ohms. Sign-off
# extracts the slow corner with 12% more capacitance than nominal and the
# fast corner with 12% less, and gives each via the technology LEF's
# resistance (20 ohms below TopMetal1). On the thirteenth pass the slice
# read -0.87 ns at global route and -2.40 ns on such an extraction after
# routing, so every estimate before routing now uses the corners' figures.
# A session of one corner, as for the slice's views, scales only that one.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $file]
close $file
set rc_scales {slow 1.12 typ 1.0 fast 0.88}
set rc_corners $::env(CORNERS)
foreach corner $rc_corners {
  if {![dict exists $rc_scales $corner]} {
    error "wire_rc.tcl has no capacitance scale for corner $corner"
  }
  set scale [dict get $rc_scales $corner]
  foreach line [split $platform_rc "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      set_wire_rc -corner $corner -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }
}

# Give each via the technology LEF's resistance
# set_layer_rc takes kilohms, and the LEF gives ohms.
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]
      && [[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} {
    foreach corner $rc_corners {
      set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}
close $file
