# Optional steps of the repair stage on the routed database

# Settings that a level may leave out
# Each step below is off unless the level's eco.mk sets it.
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Buffer clock gates that drive a long wire
# The tree builder puts a gated tree's root buffer among its sinks and
# leaves the gate where placement put it, so a gate can drive a millimetre
# of wire alone: on the fifth pass's top, the BIST gate drove 340 fF at a
# slew of 2.1 ns and clocked its registers 2.8 ns after the others. Each
# gate whose output net spans more than the limit (half-perimeter of its
# pins) gets a clock buffer beside it, which drives the wire.
proc eco_buffer_clock_gates {limit_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "No cell $cell to buffer clock gates with"
  }
  set count 0
  if {![info exists ::eco_gate_count]} {
    set ::eco_gate_count 0
  }
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {$span <= $limit_um} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "eco_gate_buffer_$::eco_gate_count"]
    set inner [odb::dbNet_create $block "eco_gate_net_$::eco_gate_count"]
    $inner setSigType CLOCK
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    incr ::eco_gate_count
    puts [format "Buffered clock gate %s, whose net %s spans %.1f um" [$inst getName] [$net getName] $span]
  }
  puts "Buffered $count clock gates over $limit_um um"
  return $count
}

# Take out buffer chains on the worst setup paths
# Placement's repair can string one-drive buffers into a chain on a wide
# load enable, one behind the other: on the fifth pass's slice the worst
# path passed six of them. A run of at least min_run buffers on a failing
# path is removed, so that repair_design builds the net's tree again and
# repair_timing sizes it.
proc eco_unchain {count min_run slack_max} {
  set chains [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    set run {}
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      # The clock network that launches the path is no part of it
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        set run {}
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {^sg13g2_buf_\d+$} [get_property $cell ref_name]] && ![string match clk* $name]} {
        lappend run $name
        continue
      }
      if {[llength $run] >= $min_run} {
        foreach member $run {
          dict set chains $member 1
        }
      }
      set run {}
    }
    if {[llength $run] >= $min_run} {
      foreach member $run {
        dict set chains $member 1
      }
    }
  }
  set names [dict keys $chains]
  if {$names eq ""} {
    puts "No buffer chain of $min_run or more on the failing paths"
    return {}
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "Found [llength $cells] of the [llength $names] chained buffers to remove"
  }
  # The nets on either side of each buffer, one of which survives the merge
  set nets {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  puts "Removing [llength $names] chained buffers: [lrange $names 0 19]"
  remove_buffers {*}$names
  set block [ord::get_db_block]
  set kept {}
  foreach name [lsort -unique $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  puts "The chains' [llength [lsort -unique $nets]] nets were merged into [llength $kept]"
  return $kept
}

# Mark nets for the incremental global route
# A net that changed before the incremental route started is routed again
# only once the router has seen one of its pins change.
proc eco_touch_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "The merged net $name has no load to mark it by"
    }
    $load disconnect
    $load connect $net
  }
  if {$names ne ""} {
    puts "Marked [llength $names] merged nets for the incremental global route"
  }
}
