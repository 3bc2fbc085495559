# Timing repair on the routed database

# Extract the routed layout and read both corners
# The rules hold one nominal model and no via resistance. The vias take the
# technology LEF's resistance, and the corners scale capacitance 12% either
# side of nominal, as sign-off extracts them.
proc eco_extract {label} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set nominal $::env(RESULTS_DIR)/eco_nominal.spef
  write_spef $nominal

  # Estimate every net from its global route, then read the extraction over it
  # Nets that repair changes are then estimated from their new global routes,
  # and every other net keeps its extracted parasitics. The estimate also
  # clears the changes that the estimator saw since the last round.
  estimate_parasitics -global_routing
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set path $::env(RESULTS_DIR)/eco_$corner.spef
    set file [open $path w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $path
  }
  file delete $nominal
  puts "Extracted both corners ($label)"
}

# Print the timing and electrical figures of a step
proc eco_measure {label} {
  # The fanout count crashes unless the checks have been reported once
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/eco_checks.rpt
  set figures [dict create \
    setup [sta::worst_slack_cmd max] \
    tns [sta::total_negative_slack_cmd max] \
    setup_count [sta::endpoint_violation_count max] \
    hold [sta::worst_slack_cmd min] \
    hold_count [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    load [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts [format "ECO %-28s setup %s ns, TNS %s ns (%d endpoints), hold %s ns (%d endpoints), slew %d, load %d, fanout %d" \
    $label [sta::format_time [dict get $figures setup] 3] [sta::format_time [dict get $figures tns] 3] \
    [dict get $figures setup_count] [sta::format_time [dict get $figures hold] 3] \
    [dict get $figures hold_count] [dict get $figures slew] [dict get $figures load] \
    [dict get $figures fanout]]
  return $figures
}

proc eco_clean {figures} {
  return [expr {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
    && [dict get $figures slew] == 0 && [dict get $figures load] == 0
    && [dict get $figures fanout] == 0}]
}

# Record where every cell stands
proc eco_snapshot {} {
  set ::eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq
    [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
}

# Hold every cell that repair left alone
proc eco_lock_unchanged {} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  puts "Locked [llength $::eco_locked] unchanged cells"
}

proc eco_unlock {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

# Remove every routed wire
proc eco_clear_all_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "Cleared the wires of all $cleared routed nets, keeping their guides"
}

# Upsize drivers over their load limit
# repair_design judges loads on its own estimate of the wires and leaves
# drivers that the extraction puts over the limit. Each of those takes the
# next drive strength of its family until the check passes.
proc eco_upsize_loaded {passes} {
  set report $::env(REPORTS_DIR)/eco_load.rpt
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_capacitance -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set resized 0
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        puts "Leaving $name over its load limit: no driver pin"
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
        puts "Leaving $name over its load limit: $master has no drive strengths"
        continue
      }
      set stronger {}
      foreach lib_cell [get_lib_cells -quiet */${family}*] {
        set candidate [get_property $lib_cell name]
        if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate -> size] && $size > $drive} {
          lappend stronger [list $size $candidate]
        }
      }
      if {$stronger eq ""} {
        puts "Leaving $name over its load limit: $master is the strongest of its family"
        continue
      }
      set target [lindex [lsort -integer -index 0 $stronger] 0 1]
      replace_cell $cell $target
      incr resized
    }
    puts "Upsized $resized drivers over their load limit (pass $pass)"
    if {$resized == 0} {
      break
    }
  }
}

# Split clock nets over the fanout limit
# repair_design leaves clock nets alone. A buffer that drives too many
# sinks gets a twin on the same input, placed among the sinks it takes over,
# so every sink keeps its depth in the tree.
proc eco_split_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set source [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    if {$source eq "NULL"} {
      puts "Leaving clock net [$net getName] at [llength $loads] sinks: its driver [$inst getName] is no buffer"
      continue
    }
    set source_loads [expr {[llength [$source getITerms]] - 1}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$source_loads + $groups - 1 > $limit} {
      puts "Leaving clock net [$net getName] at [llength $loads] sinks: its source [$source getName] is full"
      continue
    }

    # Order the sinks along the wider side of their box
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set placed {}
    foreach iterm $loads {
      lappend placed [list [lindex [$iterm getAvgXY] [expr {$axis + 1}]] $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]

    # Move each later group to a twin of the driver
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$inst getName]_split$group
      set twin [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block [$net getName]_split$group]
      $output setSigType CLOCK
      [$twin findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
      [$twin findITerm [[$driver getMTerm] getName]] connect $output
      set x 0
      set y 0
      foreach member $members {
        set iterm [lindex $member 1]
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $output
      }
      $twin setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $twin setPlacementStatus PLACED
      incr split
      puts "Split [llength $members] sinks of clock net [$net getName] to $name"
    }
  }
  return $split
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_1_fill.sdc
set block [ord::get_db_block]

# Read the constraints
set ::clock_tree_built 1
read_sdc $::env(HTR_SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FASTROUTE_TCL)
source $::env(HTR_FLOW_DIR)/common/pre_global_route.tcl

# Give the vias the technology LEF's resistance
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
      && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
  }
}
close $file
define_process_corner -ext_model_index 0 X

# Take the fillers out for the whole stage
remove_fillers

# Repair and route in rounds
# A round repairs on the last extraction and routes what it changed.
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  # Extract both corners of the routed layout
  eco_extract $round
  set start [eco_measure "round $round extracted"]
  if {$round > 1 && [eco_clean $start]} {
    puts "Round $round has nothing to repair"
    break
  }
  eco_snapshot
  global_route -start_incremental

  # Repair slew, load and fanout, then setup, then hold
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design -verbose
  }
  eco_split_clock_nets $::env(ECO_MAX_FANOUT)
  eco_upsize_loaded 3
  eco_measure "round $round design repaired"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  eco_measure "round $round setup repaired"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  eco_measure "round $round hold repaired"

  # Legalize only the new and resized cells
  eco_lock_unchanged
  detailed_placement
  eco_unlock
  check_placement -verbose

  # Route the changed nets globally and every net in detail
  # The detailed router does not read a routed database back cleanly. It
  # takes a wire that begins with an extended point (a pin off the track
  # grid) for a diagonal and stops (DRT-1010), and with the old wires read
  # in, 1,280 changed nets ended its first pass with 580,000 shorts and
  # min-area markers. Every wire is therefore routed again in detail, but
  # inside its saved guides, so only the changed nets take new paths.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  eco_clear_all_wires
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Repair the antennas that the last routing left
# Each round aims 20% under the ratio, since one round at the ratio left two
# nets over it in the first pass. The router runs again in the same session
# as its first run, as in the flow's own routing stage.
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Fill and connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Replace the filled database
# Write it before the last extraction, because extract_parasitics drops the
# router's min-area patches from the wires, and sign-off then finds every
# patch missing (8,911 Min_Area markers on Metal2 in the fourth pass).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Judge the last round on its own extraction
eco_extract final
eco_measure "final extracted"
