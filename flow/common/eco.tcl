# Timing repair on the routed database

# Extract a written database and read both corners
# Extraction runs in a session of its own, because extract_parasitics
# rewrites every wire of the database it works on. It joins the segments
# into long paths, which the detailed router then reads back as diagonals
# (DRT-1010), and it drops the router's min-area patches (77,621 of them on
# the fourth pass's slice). The corners scale capacitance 12% either side of
# nominal, as sign-off extracts them.
proc eco_extract {label odb} {
  set nominal $::env(RESULTS_DIR)/eco_nominal.spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$nominal $::env(OPENROAD_EXE) \
    -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(HTR_FLOW_DIR)/common/eco_extract.tcl >@ stdout 2>@ stderr

  # Estimate every net, then read the extraction over it
  # Nets that repair changes are then estimated anew, and every other net
  # keeps its extracted parasitics. The estimate also clears the changes that
  # the estimator saw since the last round. The first round estimates from
  # the global routes. A later round estimates from placement, since the
  # incremental global route of the round before can leave a net's route
  # short of a pin, on which repair_design stopped (RSZ-0074) on both levels.
  # A session that starts from a database that an earlier round repaired
  # (ECO_AFTER_REPAIR, set by the Makefile) estimates from placement in its
  # first round too, since those routes are saved with the database. The
  # stage's last extraction covers every net, so its estimate is from
  # placement as well: after an antenna round whose routes met congestion
  # the global router reports no routes (EST-0005, fifteenth pass's slice).
  if {$label eq "1" && ![info exists ::env(ECO_AFTER_REPAIR)]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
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

# Record every cell's place and master and every net's pins
proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_cell {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell $inst]
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_nets [$net getName] [eco_pins $net]
    }
  }
}

proc eco_unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::eco_cells $name]
    && [dict get $::eco_cells $name] eq [eco_cell $inst]}]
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

# Remove the wires of every net that repair touched
# A net counts as touched when it is new, when its pins changed, or when one
# of its cells was resized or moved. Every other net keeps its detailed
# wiring, which the router reads back and leaves alone in its first passes.
proc eco_clear_changed_nets {} {
  set new 0
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_nets $name]} {
      incr new
    } else {
      set touched [expr {[dict get $::eco_nets $name] ne [eco_pins $net]}]
      foreach iterm [$net getITerms] {
        if {$touched} {
          break
        }
        set touched [expr {![eco_unchanged [$iterm getInst]]}]
      }
      if {!$touched} {
        continue
      }
      incr changed
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Cleared the wires of $changed changed nets; $new new nets have none"
}

# Clear the congestion mark of the global-route guides
# The stage's incremental global routes allow congestion, so their guides
# carry no mark. repair_antennas routes the nets that it gives a diode again
# without that allowance, and where the stage's routes leave overflow it
# marks their guides congested, on which the detailed router stops
# (DRT-0352, fifteenth pass's slice, and the eleventh pass's top). Each
# marked guide is made again unmarked, with its other flags kept.
proc eco_clear_congested_guides {} {
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
  }
  foreach guide $marked {
    set net [$guide getNet]
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    set box [$guide getBox]
    set jumper [$guide isJumper]
    set term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set new [odb::dbGuide_create $net $layer $via_layer $box 0]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $term
  }
  puts "Cleared the congestion mark of [llength $marked] guides"
}

# Route in detail, clearing nets whose pins the router cannot reach
# A routed block can stop the router with DRT-1231 (a pin without an access
# point) on a net that repair did not touch. Such a net's wire is removed
# too, and the router runs again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/6_eco_route.log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    eco_clear_congested_guides
    set command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
      -droute_end_iter 64 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set file [open $log]
    set text [read $file]
    close $file
    set cleared {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "Detailed routing stopped on $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared [$net getName]
      }
    }
    if {$cleared eq ""} {
      error "Detailed routing stopped ($message) on no pin that clearing a wire can free"
    }
    puts "Detailed routing attempt $attempt stopped ($message); cleared the wires of [llength $cleared] nets: [lrange $cleared 0 9]"
  }
  error "Detailed routing still stopped after clearing nets in [expr {$attempt - 1}] attempts"
}

# Diodes beside macro pins
# A level whose eco.mk sets ECO_MACRO_DIODES to 1 keeps a diode beside each
# input of its macros and beside each gate that a macro output drives (the
# placement stage puts them there). The repairs of global routing and of
# this stage buffer some of those nets, which can leave a pin on a new net
# whose driver is far away and whose diode stayed on the old net. A pin
# with neither a diode nor its driver within the reach
# (ECO_MACRO_DIODE_REACH, in um) on its net gets a new diode on the free
# site nearest it, in the rows that face the pin for a macro input, held
# there (FIRM) so that legalization does not move it away. Where the rows
# beside the memories are full, that site can lie beyond the reach; a pin
# with such a diode on its net is not given another.
proc eco_macro_diodes {} {
  if {![info exists ::env(ECO_MACRO_DIODES)] || !$::env(ECO_MACRO_DIODES)} {
    return 0
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_MACRO_DIODE_REACH) * $micron}]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set unguarded {}
  set checked 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets {}
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]
              && [[[$sink getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend targets $sink
          }
        }
      } else {
        continue
      }
      foreach target $targets {
        incr checked
        lassign [$target getAvgXY] found x y
        set guarded 0
        foreach other [[$target getNet] getITerms] {
          if {[string match eco_macro_diode_* [[$other getInst] getName]]} {
            set guarded 1
            break
          }
          if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"
              || ([$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock])} {
            lassign [$other getAvgXY] found dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
              set guarded 1
              break
            }
          }
        }
        if {!$guarded} {
          lappend unguarded [list $target $inst]
        }
      }
    }
  }
  if {$unguarded eq ""} {
    puts "Macro diodes: $checked pins checked, none to add"
    return 0
  }

  # What the placed cells hold in each row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set box [$cell getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set added 0
  foreach pair $unguarded {
    lassign $pair target macro
    lassign [$target getAvgXY] found x y
    set box [$macro getBBox]
    set side any
    if {[$target getInst] eq $macro} {
      set edges [list [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right] \
        [list [expr {$y - [$box yMin]}] below] [list [expr {[$box yMax] - $y}] above]]
      set side [lindex [lsort -integer -index 0 $edges] 0 1]
    }
    # The free site nearest the pin, in any row when none faces it
    set best ""
    set best_cost ""
    foreach row [concat $rows [list next] $rows] {
      if {$row eq "next"} {
        if {$best ne ""} {
          break
        }
        set side any
        continue
      }
      lassign $row rx0 ry0 rx1 ry1 site orient
      switch $side {
        below { set ok [expr {$ry1 <= [$box yMin]}] }
        above { set ok [expr {$ry0 >= [$box yMax]}] }
        left { set ok [expr {$rx1 <= [$box xMin]}] }
        right { set ok [expr {$rx0 >= [$box xMax]}] }
        default { set ok 1 }
      }
      set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
      if {!$ok || ($best_cost ne "" && $dy >= $best_cost)} {
        continue
      }
      set spans [expr {[dict exists $taken $ry0] ? [dict get $taken $ry0] : {}}]
      set start [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
      for {set step 0} {$step < 2000} {incr step} {
        set x0 [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set cost [expr {$dy + abs($x0 + $width / 2 - $x)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          if {$step > 1} {
            break
          }
          continue
        }
        if {$x0 < $rx0 || $x0 + $width > $rx1} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$x0 < [lindex $span 1] && [lindex $span 0] < $x0 + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $x0 $ry0 $orient]
          set best_cost $cost
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free site for a diode beside [[$target getInst] getName]/[[$target getMTerm] getName]"
    }
    lassign $best sx sy orient
    # Names go on from an earlier session's diodes
    while {[$block findInst eco_macro_diode_[incr ::eco_macro_diode_index]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master eco_macro_diode_$::eco_macro_diode_index]
    $diode setOrient $orient
    $diode setLocation $sx $sy
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect [$target getNet]
    dict lappend taken $sy [list $sx [expr {$sx + $width}]]
    puts [format "Added a diode %.1f um from %s/%s" [expr {$best_cost / double($micron)}] \
      [[$target getInst] getName] [[$target getMTerm] getName]]
    incr added
  }
  puts "Macro diodes: $checked pins checked, $added diodes added"
  return $added
}
set ::eco_macro_diode_index 0

# Upsize drivers over their load limit
# repair_design judges loads on its own estimate of the wires and leaves
# drivers that the extraction puts over the limit. Each of those takes the
# next drive strength of its family until the check passes; a macro's
# output gets a buffer beside it instead.
proc eco_upsize_loaded {passes} {
  set report $::env(REPORTS_DIR)/eco_load.rpt
  set buffered_macro_pins [dict create]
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
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        puts "Leaving $name over its load limit: no driver pin"
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set iterm [eco_find_iterm $name]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        # A macro's output gets a four-drive buffer beside the pin that takes
        # every load of its net (the twelfth pass's slice left an SRAM data
        # output at 0.07 pF against 0.06, since the macro has no stronger twin).
        # The net keeps its extracted load until the round is routed, so a
        # later pass leaves a buffered pin alone.
        if {[dict exists $buffered_macro_pins $name]} {
          continue
        }
        dict set buffered_macro_pins $name 1
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {$loads eq ""} {
          puts "Leaving $name over its load limit: no cell loads"
          continue
        }
        lassign [$iterm getAvgXY] found x y
        eco_insert_cell sg13g2_buf_4 eco_macro_load_buffer $loads [list $x $y]
        puts "Buffered $name, a macro output over its load limit"
        incr resized
        continue
      }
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

# Repair pins that the extraction puts over their slew limit
# repair_design judges slew on its own estimate too, and it left the fifth
# pass's slice with nine SRAM inputs over their limit: a nor3_1 and a buf_1
# driving 90 and 175 um of wire to the macro's pins, and a hold gate placed
# 250 um from its pin. The driver of each such pin takes the next drive
# strength of its family. A driver that is the strongest of its family, or
# a port, gets a four-drive buffer at the centre of the pins over the limit.
proc eco_repair_slew {passes} {
  global eco_slew_buffers
  if {![info exists eco_slew_buffers]} {
    set eco_slew_buffers 0
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set report $::env(REPORTS_DIR)/eco_slew.rpt
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    # Gather the pins over the limit by net
    set loads [dict create]
    foreach line $lines {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
      if {$pin eq ""} {
        puts "Leaving $name over its slew limit: not a cell pin"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        puts "Leaving $name over its slew limit: no net"
        continue
      }
      set net_name [get_full_name $net]
      if {[get_property $pin direction] eq "output"} {
        dict set loads $net_name {}
      } elseif {![dict exists $loads $net_name] || [dict get $loads $net_name] ne {}} {
        dict lappend loads $net_name $name
      }
    }
    set resized 0
    set buffered 0
    dict for {net_name names} $loads {
      set net [get_nets $net_name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set stronger {}
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^(.*_)(\d+)$} $master -> family drive]} {
          foreach lib_cell [get_lib_cells -quiet */${family}*] {
            set candidate [get_property $lib_cell name]
            if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate -> size] && $size > $drive} {
              lappend stronger [list $size $candidate]
            }
          }
        }
      }
      if {$stronger ne ""} {
        replace_cell $cell [lindex [lsort -integer -index 0 $stronger] 0 1]
        incr resized
        continue
      }
      if {$names eq ""} {
        puts "Leaving the driver of $net_name over its slew limit: no stronger cell"
        continue
      }
      # The timer's names escape the hierarchy divider inside flat names
      # (u_search_sched\/_0935_), which the database does not: take the
      # database's objects from the timer's (ODB-0440 on a scratch top)
      set x 0
      set y 0
      set iterms {}
      foreach name $names {
        set iterm [eco_find_iterm $name]
        lappend iterms $iterm
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
      }
      set count [llength $names]
      set index [incr ::eco_slew_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_slew_buffer_$index]
      set output [odb::dbNet_create $block eco_slew_net_$index]
      [$buffer findITerm A] connect [sta::sta_to_db_net $net]
      [$buffer findITerm X] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
    puts "Upsized $resized drivers and buffered $buffered nets over the slew limit (pass $pass)"
    if {$resized + $buffered == 0} {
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

# Electrical stage
# The top's last stage works on the extraction of the routed layout alone:
# margins for the slices' hold views, the port registers' clock arrival,
# clock-pin slew, and pins over their load or slew limit. The steps below
# run only there (ECO_ELECTRICAL=1), so the slice's stages are unchanged.

# Find a cell pin by a report's name
# The database escapes the brackets of bus-bit instance names, which the
# timer's reports print bare; a pin's own name keeps its brackets.
proc eco_find_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set slash [string last / $name]
  set inst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
  set inst [string map {[ \\[ ] \\]} $inst]
  return [$block findITerm $inst/[string range $name [expr {$slash + 1}] end]]
}

# The centre of some pins
proc eco_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Move some pins of a net to a new cell placed at a given point
proc eco_insert_cell {master_name prefix iterms location {input A} {output X}} {
  global eco_electrical_cells
  if {![info exists eco_electrical_cells]} {
    set eco_electrical_cells 0
  }
  set block [ord::get_db_block]
  set index [incr eco_electrical_cells]
  set net [[lindex $iterms 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$index]
  set out [odb::dbNet_create $block ${prefix}_net_$index]
  $out setSigType [$net getSigType]
  [$cell findITerm $input] connect $net
  [$cell findITerm $output] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

# The nets with a pin over a limit in a check report
# With a margin (in percent of the limit), a pin within that margin of its
# limit counts as over it: the report then lists the worst pins whether they
# meet the limit or not, and a pin is taken when its slack is under the
# margin's share of its limit.
proc eco_nets_over {check {margin 0}} {
  set report $::env(REPORTS_DIR)/eco_electrical_$check.rpt
  if {$margin > 0} {
    # In femtofarads, since the report gives two decimals of its unit
    set_cmd_units -capacitance fF
    report_check_types -$check -max_count 2000 > $report
    set_cmd_units -capacitance pF
  } else {
    report_check_types -$check -violators > $report
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slack status]} {
      continue
    }
    if {$status eq "MET" && !($margin > 0 && $slack < $limit * $margin / 100.0)} {
      continue
    }
    set iterm [eco_find_iterm $name]
    if {$iterm eq "NULL"} {
      puts "Leaving $name over its $check limit: not a cell pin"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "Leaving $name over its $check limit: no net"
      continue
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# The next drive strength of a cell's family, or nothing
proc eco_stronger {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set stronger {}
  foreach lib_cell [get_lib_cells -quiet */${family}*] {
    set candidate [get_property $lib_cell name]
    if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate -> size] && $size > $drive} {
      lappend stronger [list $size $candidate]
    }
  }
  if {$stronger eq ""} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $stronger] 0 1]
}

# Read the extraction again over an estimate of the changed nets
# Cells and nets made by the steps below are invisible to the estimator,
# which then refuses to repair (EST-0104), and a net that gave loads to a
# new buffer would keep the extracted wire of all of them. Every net is
# estimated from placement, and the extraction is read over it except for
# the nets changed since the round's snapshot.
proc eco_changed_nets {} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [expr {![eco_unchanged [$iterm getInst]]}]
    }
    if {$touched} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  return $changed
}

proc eco_reread_extraction {{estimate placement}} {
  set changed [eco_changed_nets]
  estimate_parasitics -$estimate
  foreach corner {slow fast} {
    set source $::env(RESULTS_DIR)/eco_$corner.spef
    set target $::env(RESULTS_DIR)/eco_${corner}_reread.spef
    set in [open $source]
    set out [open $target w]
    set names [dict create]
    set skipping 0
    set dropped 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
        set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
        set skipping [dict exists $changed $name]
        incr dropped $skipping
      }
      if {!$skipping} {
        puts $out $line
      } elseif {$line eq "*END"} {
        set skipping 0
      }
    }
    close $in
    close $out
    read_spef -corner $corner $target
    file delete $target
  }
  puts "Read the extraction again without $dropped changed nets ([dict size $changed] changed)"
}

# Repair pins over their load or slew limit on the extraction
# The driver of each net with a pin over the limit takes the next drive
# strength of its family. A driver that is the strongest of its family, or
# a slice's pin, gets a four-drive buffer beside it that takes every load of
# the net: the slices' outputs are weak, and on the eighth pass's top one
# of them drove 1,550 um of wire to the merge registers (2.64 ns of slew at
# the slow corner against 2.51).
proc eco_repair_electrical {check passes {margin 0}} {
  set db [ord::get_db]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set resized 0
    set buffered 0
    foreach net [eco_nets_over $check $margin] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "Leaving [$net getName] over its $check limit: a port drives it"
        continue
      }
      set inst [$driver getInst]
      set target ""
      if {![[$inst getMaster] isBlock]} {
        set target [eco_stronger [[$inst getMaster] getName]]
      }
      if {$target ne ""} {
        $inst swapMaster [$db findMaster $target]
        incr resized
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$loads eq ""} {
        puts "Leaving [$net getName] over its $check limit: no cell loads"
        continue
      }
      lassign [$driver getAvgXY] found x y
      eco_insert_cell sg13g2_buf_4 eco_${check}_buffer $loads [list $x $y]
      incr buffered
    }
    puts "Upsized $resized drivers and buffered $buffered nets over the $check limit (pass $pass)"
    if {$resized + $buffered == 0} {
      break
    }
    eco_reread_extraction
  }
}

# The clock arrival at a register's clock pin at one corner, midway between
# early and late, as the port budgets measure it
proc eco_clock_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Bring port registers near the mean clock arrival
# The port budgets count from the mean clock arrival at the registers, and
# a register on a port path must be clocked within 0.5 ns of it (3% of the
# period with slices on the port paths). On the eighth pass's top the event
# formatter's port registers sat on the ungated branch of the top's tree,
# 1.10 ns before the mean at the slow corner, which the registers behind the
# reply stage's and the units' clock gates raise. Each register on a port
# path that is clocked more than the given offset before the mean gets a
# delay cell between its clock net and its clock pin.
#
# Sign-off holds port registers to the limit at every corner, so a register
# is delayed when it is early at either corner that the stage loads, and one
# clocked more than the limit after the mean is reported, since a delay cell
# cannot bring it back. Each clock of the list is aligned to its own mean.
#
# The cells of the list are chained, the first nearest the registers, and a
# group of registers takes as many of them as brings its estimated delay
# (the list of delays, one a cell, at the slow corner) nearest to how early
# it, so that a register just over the limit is not taken as far past the
# mean. The step returns the count of early registers, which a delay can
# mend; with dry set it changes nothing.
proc eco_align_port_registers {clocks corners limit master delays exclude {dry 0}} {
  set count 0
  foreach clock $clocks {
    incr count [eco_align_clock_registers $clock $corners $limit $master $delays $exclude $dry]
  }
  return $count
}

proc eco_align_clock_registers {clock corners limit master delays exclude dry} {
  if {[llength $delays] != [llength $master]} {
    error "the port register step has [llength $master] cells and [llength $delays] delays"
  }
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set means [dict create]
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  # Registers only: a clock gate's enable ends port paths too, and a delay
  # ahead of a gate moves every register behind it (the first trial moved
  # the event formatter's output registers 0.85 ns past the mean)
  set clock_pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell_master [[[eco_find_iterm [sta::get_full_name $pin]] getInst] getMaster]
    if {![string match *lgcp* [$cell_master getName]]} {
      dict set clock_pins [sta::get_full_name $pin] 1
    }
  }
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    } else {
      continue
    }
    foreach path $paths {
      set pin [get_property $path $side]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne "" && [dict exists $clock_pins [get_full_name $clock_pin]]} {
        dict set registers [get_full_name $clock_pin] $name
      }
    }
  }
  set early [dict create]
  set earliest [dict create]
  set late 0
  dict for {pin port} $registers {
    set delay 0
    foreach corner $corners {
      set arrival [eco_clock_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      set mean [dict get $means $corner]
      if {$mean - $arrival > $limit} {
        set delay 1
        puts [format "Port register %s (%s) clocked at %.3f ns against a mean of %.3f ns (%s)" $pin $port $arrival $mean $corner]
      } elseif {$arrival - $mean > $limit} {
        incr late
        puts [format "Port register %s (%s) clocked late at %.3f ns against a mean of %.3f ns (%s)" $pin $port $arrival $mean $corner]
      }
    }
    if {$delay} {
      set net [[[eco_find_iterm $pin] getNet] getName]
      dict lappend early $net $pin
      set arrival [eco_clock_arrival $pin $clock slow]
      if {$arrival ne ""} {
        set offset [expr {[dict get $means slow] - $arrival}]
        if {![dict exists $earliest $net] || [dict get $earliest $net] < $offset} {
          dict set earliest $net $offset
        }
      }
    }
  }
  set flagged [llength [concat {*}[dict values $early]]]
  if {$dry} {
    puts "Port registers of $clock out of the limit: $flagged early, $late late"
    return $flagged
  }
  set inserted 0
  dict for {net pins} $early {
    # The number of cells whose summed delay is nearest to the offset
    set offset [expr {[dict exists $earliest $net] ? [dict get $earliest $net] : $limit}]
    set best 1
    set sum 0
    set best_error ""
    for {set count 1} {$count <= [llength $master]} {incr count} {
      set sum [expr {$sum + [lindex $delays [expr {$count - 1}]]}]
      set error [expr {abs($offset - $sum)}]
      if {$best_error eq "" || $error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    set cells [lrange $master 0 [expr {$best - 1}]]
    puts [format "Delaying %d port registers on %s, %.3f ns early at the slow corner, by %s" \
      [llength $pins] $net $offset $cells]
    set iterms [lmap pin $pins {eco_find_iterm $pin}]
    set location [eco_centre $iterms]
    foreach cell_name $cells {
      set cell [eco_insert_cell $cell_name eco_port_delay $iterms $location]
      set iterms [list [$cell findITerm A]]
      incr inserted
    }
  }
  puts "Delayed the clocks of $flagged of [dict size $registers] $clock port registers by $inserted cells; $late clocked late beyond the limit"
  return $flagged
}

# Buffer register clock pins hung on a branch of the tree
# The tree builder can hang a register on an upper branch of the tree: on
# the eighth pass's top, u_search_sched/srch_start[1] sat 620 um from its
# level-3 buffer, at 192 ps of slew at the typical corner (sign-off allows
# 150), while the stage's own extraction read it under 0.12 ns at the slow
# corner. A register clock pin on a net that also drives clock buffers gets
# a buffer of its own beside it when it sits farther than the given reach
# from the net's driver or its slew is over the given limit. On a leaf net
# only a pin beyond a longer reach is buffered, and a reach of 0 leaves leaf
# nets alone: leaf nets span up to 460 um on the top with sharp edges, and a
# trial that buffered groups of leaf pins over 0.15 ns at the slow corner
# made their slew worse (up to 0.43 ns on its next extraction).
#
# A register pin on a leaf net over the slew limit has its net's driver take
# the next drive strength of its family, or, when there is none, gets a
# buffer of its own. With dry set the step changes nothing and returns the
# count of pins it would mend.
proc eco_clock_pin_slew {limit reach leaf_reach master {dry 0}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set over {}
  set upsize [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set iterm [eco_find_iterm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set branch 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match *buf* [[[$load getInst] getMaster] getName]]} {
        set branch 1
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($micron)}]
    set slew [get_property [get_pins $name] slew_max]
    if {$branch && ($slew > $limit || $distance > $reach)} {
      puts [format "Clock pin %s on a branch net at %.3f ns of slew, %.0f um from its driver" $name $slew $distance]
      lappend over $iterm
    } elseif {!$branch && $leaf_reach > 0 && $distance > $leaf_reach} {
      puts [format "Clock pin %s on a leaf net at %.3f ns of slew, %.0f um from its driver" $name $slew $distance]
      lappend over $iterm
    } elseif {!$branch && $slew > $limit} {
      set driver_inst [$driver getInst]
      set stronger [eco_stronger [[$driver_inst getMaster] getName]]
      puts [format "Clock pin %s on a leaf net at %.3f ns of slew, driven by %s (%s)" $name $slew \
        [$driver_inst getName] [[$driver_inst getMaster] getName]]
      if {$stronger ne ""} {
        dict set upsize [$driver_inst getName] $stronger
      } else {
        lappend over $iterm
      }
    }
  }
  if {$dry} {
    set count [expr {[llength $over] + [dict size $upsize]}]
    puts "Clock pins to mend: [llength $over] to buffer, [dict size $upsize] leaf drivers to upsize"
    return $count
  }
  dict for {name target} $upsize {
    puts "Upsizing the leaf clock driver $name to $target"
    replace_cell [get_cells $name] $target
  }
  # A leaf net with a pin beyond the leaf reach gives every register pin
  # on it a buffer, so that no pin is left on a net whose route changes
  if {$leaf_reach > 0} {
    set whole {}
    foreach iterm $over {
      set net [$iterm getNet]
      if {[lsearch -exact $whole $net] >= 0} {
        continue
      }
      set branch 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match *buf* [[[$load getInst] getMaster] getName]]} {
          set branch 1
        }
      }
      if {!$branch} {
        lappend whole $net
      }
    }
    foreach net $whole {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [lsearch -exact $over $load] < 0} {
          lappend over $load
        }
      }
    }
  }
  foreach iterm $over {
    eco_insert_cell $master eco_clock_buffer [list $iterm] [lrange [$iterm getAvgXY] 1 2]
  }
  puts "Buffered [llength $over] register clock pins and upsized [dict size $upsize] leaf clock drivers"
  return [expr {[llength $over] + [dict size $upsize]}]
}

# The electrical stage's clock steps: port registers near the mean clock
# arrival, then clock-pin slew; with dry set they change nothing and return
# the count of registers and pins out of their limits
proc eco_clock_steps {dry} {
  # A level whose eco.mk sets no ECO_ALIGN_CLOCK has no clock steps
  if {![info exists ::env(ECO_ALIGN_CLOCK)]} {
    return 0
  }
  set count [eco_align_port_registers $::env(ECO_ALIGN_CLOCK) {slow fast} $::env(ECO_ALIGN_LIMIT) \
    $::env(ECO_ALIGN_CELL) $::env(ECO_ALIGN_DELAYS) $::env(ECO_ALIGN_EXCLUDE) $dry]
  incr count [eco_clock_pin_slew $::env(ECO_CLOCK_PIN_SLEW) $::env(ECO_CLOCK_PIN_REACH) \
    $::env(ECO_CLOCK_LEAF_REACH) sg13g2_buf_8 $dry]
  return $count
}

# Read the constraints again on the extraction
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which the constraints pick when they are read. Read at
# the start of the stage, they pick it before any parasitics are read, and
# after the stage's clock steps the tree is no longer the one they saw; the
# port paths are then timed from a register that sign-off, which reads them
# on the final extraction, does not pick. A level whose eco.mk sets
# ECO_REREAD_CONSTRAINTS to 1 reads them again after each extraction and
# after the clock steps. The extraction is read again after them, since a
# load set after the parasitics is timed wrongly until they are read again.
proc eco_read_constraints {label} {
  if {[info commands ::at_mean_arrival] eq ""} {
    uplevel #0 source /opt/signoff/sdc.tcl
  }
  set ::clock_tree_built 1
  read_sdc $::env(HTR_SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::eco_macro_uncertainty]} {
    set_clock_uncertainty -hold $::eco_macro_uncertainty [get_pins $::env(ECO_MACRO_CLOCK_PINS)]
  }
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
      set pin [lindex $words [expr {$index + 1}]]
      puts "Constraints read again ($label): $name port budgets count from [sta::get_full_name $pin]"
    }
  }
}

proc eco_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# Read the constraints
set ::clock_tree_built 1
read_sdc $::env(HTR_SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FASTROUTE_TCL)
source $::env(HTR_FLOW_DIR)/common/pre_global_route.tcl

# Take the fillers out for the whole stage
remove_fillers

# Repair and route in rounds
# A round repairs on the last extraction and routes what it changed.
# A last round with a setup margin (ECO_SIZING_MARGIN, 0 for none) only
# resizes cells, so that the wires it routes again stay where the extraction
# saw them. The Makefile runs it as a stage of its own (ECO_ROUNDS=0) on the
# database that the full rounds wrote. On the eighth pass's slice, two full
# rounds ended at -0.003 ns on the stage's extraction and -0.060 ns at
# sign-off, on paths through one-drive buffers that drive about 200 fF of
# routed wire, and the sizing round took them to +0.131 ns and +0.074 ns.
set round_odb $::env(RESULTS_DIR)/eco_round.odb
set sizing [expr {$::env(ECO_SIZING_MARGIN) > 0}]
set electrical [expr {[info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL)}]
if {$electrical} {
  source /opt/signoff/sdc.tcl
}
set last_rounds [expr {$electrical ? $::env(ECO_ELECTRICAL_ROUNDS) : $sizing}]
set ::eco_reread [expr {[info exists ::env(ECO_REREAD_CONSTRAINTS)] && $::env(ECO_REREAD_CONSTRAINTS)}]
# The electrical stage may take pins within a margin of their load limit
# (ECO_LOAD_MARGIN, in percent of the limit) as over it, since its
# extraction and sign-off's differ by a few femtofarads
set ::eco_load_margin [expr {[info exists ::env(ECO_LOAD_MARGIN)] ? $::env(ECO_LOAD_MARGIN) : 0}]

# A session that starts from a database that an earlier round repaired
# (ECO_AFTER_REPAIR) takes its global routes from the guides saved with it.
# Those routes need not end on every pin: on the fourteenth pass's first
# round database, setup repair stopped on GRT-0703 when it removed a
# buffer and merged the two nets' routes, and with buffer removal left out
# it passed, but the first global-route check then stopped on RSZ-0074 (a
# route that reaches one of a net's two pins). Such a session therefore
# removes no buffers and makes no global-route checks.
set ::eco_setup_options {}
# A level whose eco.mk sets ECO_SKIP_BUFFER_REMOVAL to 1 removes no buffers
# in its setup repair.
if {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL)} {
  set ::eco_setup_options -skip_buffer_removal
}
set ::eco_global_checks $::env(ECO_GLOBAL_CHECKS)
if {[info exists ::env(ECO_AFTER_REPAIR)]} {
  set ::eco_setup_options -skip_buffer_removal
  set ::eco_global_checks 0
}

# A level may give the full rounds' repair_design a slew margin
# (ECO_DESIGN_SLEW_MARGIN, in percent of the limit; none when unset), so
# that weak drivers of long routed wires get buffered even below the limit.
set ::eco_design_options {}
if {[info exists ::env(ECO_DESIGN_SLEW_MARGIN)] && $::env(ECO_DESIGN_SLEW_MARGIN) > 0} {
  set ::eco_design_options [list -slew_margin $::env(ECO_DESIGN_SLEW_MARGIN)]
}
for {set round 1} {$round <= $::env(ECO_ROUNDS) + $last_rounds} {incr round} {
  set sizing_round [expr {$round > $::env(ECO_ROUNDS)}]
  # Extract both corners of the routed layout
  write_db $round_odb
  eco_extract $round $round_odb
  file delete $round_odb
  if {$::eco_reread} {
    eco_read_constraints "round $round"
    eco_read_spef
  }
  set start [eco_measure "round $round extracted"]
  if {$round > 1 && [eco_clean $start]} {
    puts "Round $round has nothing to repair"
    break
  }
  # The electrical stage's fanout figure counts antenna diodes, which
  # sign-off leaves out, so a later round is judged without it
  if {$electrical && $round > 1 && [dict get $start setup] >= 0 && [dict get $start hold] >= 0
      && [dict get $start slew] == 0 && [dict get $start load] == 0
      && [eco_clock_steps 1] == 0} {
    puts "Round $round has nothing to repair"
    break
  }
  eco_snapshot
  global_route -start_incremental

  if {$sizing_round && $electrical} {
    # Margins for the slices' hold views, then the clock and electrical
    # steps, then hold and setup on what they changed
    if {$round == 1 && [info exists ::env(ECO_MACRO_HOLD_UNCERTAINTY)]} {
      set ::eco_macro_uncertainty $::env(ECO_MACRO_HOLD_UNCERTAINTY)
      set_clock_uncertainty -hold $::eco_macro_uncertainty [get_pins $::env(ECO_MACRO_CLOCK_PINS)]
      eco_measure "round $round macro hold margin"
    }
    # The clock steps run in every round, on that round's extraction, since
    # routing the first round's cells moves clock arrivals and slews
    if {[eco_clock_steps 0] > 0} {
      if {$::eco_reread} {
        eco_read_constraints "round $round clock steps"
      }
      eco_reread_extraction
    }
    eco_repair_electrical max_capacitance 3 $::eco_load_margin
    eco_repair_electrical max_slew 3
    eco_measure "round $round electrical repaired"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    eco_measure "round $round hold repaired"
    repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
    eco_measure "round $round resized"
  } elseif {$sizing_round} {
    # Resize for setup only
    repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
    eco_measure "round $round resized"
  } else {
    # Repair slew, load and fanout, then setup, then hold
    if {$::env(ECO_REPAIR_DESIGN)} {
      repair_design -verbose {*}$::eco_design_options
    }
    eco_split_clock_nets $::env(ECO_MAX_FANOUT)
    eco_upsize_loaded 3
    eco_repair_slew 3
    eco_measure "round $round design repaired"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose \
      {*}$::eco_setup_options
    eco_measure "round $round setup repaired"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    eco_measure "round $round hold repaired"
  }

  # Legalize only the new and resized cells
  eco_macro_diodes
  eco_lock_unchanged
  detailed_placement
  eco_unlock
  check_placement -verbose

  # Route the changed nets
  # Congestion is allowed in the incremental global route, since otherwise
  # it rips up neighbours in crowded cells and gives them new guides that
  # their kept wires no longer follow.
  eco_clear_changed_nets
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Judge the changed nets on their global routes before routing them
  # Repair estimates a new or changed net from placement, and on the
  # thirteenth pass the slice's rounds met timing there and lost 2.2 ns once
  # routed, on one-drive buffers whose routed wire the estimate did not see.
  # Each check reads the extraction for the nets that the round left alone
  # and the global routes for the rest, and repairs again until it passes.
  for {set check 1} {!$sizing_round && $check <= $::eco_global_checks} {incr check} {
    eco_reread_extraction global_routing
    set figures [eco_measure "round $round check $check"]
    if {[dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
        && [dict get $figures slew] == 0 && [dict get $figures load] == 0} {
      break
    }
    global_route -start_incremental
    if {$::env(ECO_REPAIR_DESIGN)} {
      repair_design -verbose {*}$::eco_design_options
    }
    eco_upsize_loaded 3
    eco_repair_slew 3
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose \
      {*}$::eco_setup_options
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    eco_measure "round $round check $check repaired"
    eco_macro_diodes
    eco_lock_unchanged
    detailed_placement
    eco_unlock
    check_placement -verbose
    eco_clear_changed_nets
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  }
  eco_detailed_route
  puts "Round $round routed after [expr {([clock seconds] - $stage_start) / 60}] minutes"
}

# Repair the antennas that the last routing left
# Each round aims 20% under the ratio, since one round at the ratio left two
# nets over it in the first pass. The router runs again in the same session
# as its first run, as in the flow's own routing stage.
for {set antenna_round 1} {$antenna_round <= 3 && [check_antennas] > 0} {incr antenna_round} {
  repair_antennas -ratio_margin 20
  eco_detailed_route
}

# Fill and connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "The repair stage left unrouted nets"
}

# Write the filled database and its constraints
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Repair stage written after [expr {([clock seconds] - $stage_start) / 60}] minutes"

# Judge the last round on its own extraction
eco_extract final $::env(RESULTS_DIR)/6_1_fill.odb
if {$::eco_reread} {
  eco_read_constraints final
  eco_read_spef
}
eco_measure "final extracted"
