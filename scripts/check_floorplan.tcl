# Floorplan and scan check

# Targets of each level
set targets {
  slice {
    utilization 56.0
    chains 3
    sides {
      west {lane_* tune_*}
      east {clk det_* cfg_* srch_* time_* bist_*}
    }
  }
  top {
    utilization 61.0
    chains 15
    sides {
      west {lane_* tune_*}
      east {clk rst_n evt_*}
      north {hclk hrst_n host_* test_mode scan_*}
    }
  }
}

# Utilization may lie up to this many points below its target
set tolerance 1.0

# Each placement region of a slice lies within this many points of the
# slice's target, so that both sides are about as dense
set region_band 3.0

# A macro counts as flush with an edge within this distance of the core boundary (um)
set flush_um 20.0

# Plain channels between slices
set channel_max_um 30.0

# Plain flops are counted at the area of the scan flop that replaces them
set scan_equivalent {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

source [file join [file dirname [info script]] checks.tcl]

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc rect_of { rect } {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc clip { box window } {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  set x0 [expr { max($x0, $wx0) }]
  set y0 [expr { max($y0, $wy0) }]
  set x1 [expr { min($x1, $wx1) }]
  set y1 [expr { min($y1, $wy1) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Area covered by a set of boxes, overlaps counted once
proc union_area { boxes } {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if { $y1 <= $top } {
        continue
      }
      set covered [expr { $covered + $y1 - max($y0, $top) }]
      set top $y1
    }
    set area [expr { $area + $covered * ($right - $left) }]
  }
  return $area
}

proc centre { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
}

proc inside { point boxes } {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

proc nearest_edge { point outline } {
  lassign $point x y
  lassign $outline x0 y0 x1 y1
  set gaps [list west [expr { $x - $x0 }] east [expr { $x1 - $x }] south [expr { $y - $y0 }] north [expr { $y1 - $y }]]
  set best {}
  foreach { side gap } $gaps {
    if { $best eq "" || $gap < $best_gap } {
      set best $side
      set best_gap $gap
    }
  }
  return $best
}

proc utilization_figure { cells available } {
  if { $available <= 0 } {
    error "no area is left for standard cells"
  }
  return [expr { 100.0 * $cells / $available }]
}

proc meets_target { value target } {
  return [expr { $value >= $target - $::tolerance }]
}

proc near_target { value target } {
  return [expr { abs($value - $target) <= $::region_band }]
}

# Side a macro's signal pins face, from their placed shapes
proc pin_facing { inst pattern } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" || ![string match $pattern [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [centre [box_of $iterm]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
  if { $count == 0 } {
    error "[$inst getName] has no signal pin $pattern"
  }
  lassign [centre [box_of $inst]] centre_x centre_y
  set dx [expr { $sum_x / $count - $centre_x }]
  set dy [expr { $sum_y / $count - $centre_y }]
  if { abs($dx) > abs($dy) } {
    return [expr { $dx < 0 ? "west" : "east" }]
  }
  return [expr { $dy < 0 ? "south" : "north" }]
}

set level [need_env CHECK_LEVEL]
if { ![dict exists $targets $level] } {
  error "CHECK_LEVEL is $level, and must be slice or top"
}
set target [dict get $targets $level]
puts "Checking the $level floorplan"

# Read the flow settings and the placed database
read_settings [need_file CHECK_SETTINGS]
set limits [need_file CHECK_LIMITS]
set database [need_file CHECK_ODB]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
puts "Read $database: die [join $die { }] um, core [join $core { }] um"

# Sort the instances into macros and standard cells
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP} && ![string match *decap* [$master getName]] } {
    lappend cells $inst
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
puts "Found [llength $macros] macros and [llength $cells] standard cells"

# Count every plain flop at the size of its scan flop
proc scan_area { inst } {
  set master [$inst getMaster]
  if { [dict exists $::scan_equivalent [$master getName]] } {
    set master [[ord::get_db] findMaster [dict get $::scan_equivalent [$master getName]]]
  }
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

set cell_area 0.0
set plain_flops 0
set scan_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [dict exists $scan_equivalent $name] } {
    incr plain_flops
  } elseif { [string match sg13g2_sdf* $name] } {
    incr scan_flops
  }
  set cell_area [expr { $cell_area + [scan_area $inst] }]
}
puts "Counted $scan_flops scan flops and $plain_flops plain flops at scan size"

# Find the channels between slices stacked in a column
set slices {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "htr_slice" } {
    lappend slices $inst
  }
}
set channels {}
set channel_widths {}
if { $level eq "top" } {
  set stack [lsort -real -index 1 [lmap inst $slices { box_of $inst }]]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set x0 [expr { max([lindex $lower 0], [lindex $upper 0]) }]
    set x1 [expr { min([lindex $lower 2], [lindex $upper 2]) }]
    set y0 [lindex $lower 3]
    set y1 [lindex $upper 1]
    lappend channel_widths [format %.2f [expr { $y1 - $y0 }]]
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend channels [list $x0 $y0 $x1 $y1]
    }
  }
}

# Take the macros and channels out of the core
set macro_boxes {}
foreach inst $macros {
  set box [clip [box_of $inst] $core]
  if { $box ne "" } {
    lappend macro_boxes $box
  }
}
set core_area [union_area [list $core]]
set blocked [union_area [concat $macro_boxes $channels]]
set available [expr { $core_area - $blocked }]

# Hold the level to its utilization
check utilization {
  set value [utilization_figure $cell_area $available]
  set goal [dict get $target utilization]
  list [expr { [meets_target $value $goal] && $unplaced == 0 }] [format "%.1f%% (target %.0f, at least %.0f), %.0f um2 of cells over %.0f um2 (core %.0f less macros and channels %.0f), %d unplaced" \
    $value $goal [expr { $goal - $tolerance }] $cell_area $available $core_area $blocked $unplaced]
}

# Compare the lane region with the rest of the slice
if { $level eq "slice" } {
  check regions {
    set regions [$block getRegions]
    list [expr { [llength $regions] > 0 }] "[llength $regions] placement regions"
  }
  set region_cells 0.0
  set region_area 0.0
  foreach region [$block getRegions] {
    set bounds {}
    foreach boundary [$region getBoundaries] {
      set box [clip [rect_of $boundary] $core]
      if { $box ne "" } {
        lappend bounds $box
      }
    }
    set covered [union_area $bounds]
    set macro_part {}
    foreach box $macro_boxes {
      foreach bound $bounds {
        set part [clip $box $bound]
        if { $part ne "" } {
          lappend macro_part $part
        }
      }
    }
    set area [expr { $covered - [union_area $macro_part] }]
    set used 0.0
    foreach inst $cells {
      if { [inside [centre [box_of $inst]] $bounds] } {
        set used [expr { $used + [scan_area $inst] }]
      }
    }
    set region_cells [expr { $region_cells + $used }]
    set region_area [expr { $region_area + $area }]
    check "region_[$region getName]" {
      set value [utilization_figure $used $area]
      list [near_target $value [dict get $target utilization]] [format "%.1f%%, %.0f um2 of cells over %.0f um2" $value $used $area]
    }
  }
  check region_outside {
    if { [llength [$block getRegions]] == 0 } {
      error "no region to compare"
    }
    set used [expr { $cell_area - $region_cells }]
    set area [expr { $available - $region_area }]
    set value [utilization_figure $used $area]
    list [near_target $value [dict get $target utilization]] [format "%.1f%%, %.0f um2 of cells over %.0f um2 outside the regions" $value $used $area]
  }
}

# Keep standard cells out of the channels
# A cell is judged by its centre, since global placement leaves edges overlapping.
if { $level eq "top" } {
  check keepouts {
    set intruders {}
    foreach inst $cells {
      if { [inside [centre [box_of $inst]] $channels] } {
        lappend intruders [$inst getName]
      }
    }
    list [expr { [llength $intruders] == 0 }] "[llength $intruders] cells in [llength $channels] channels[some $intruders]"
  }

  check channel_widths {
    set widest 0.0
    foreach width $channel_widths {
      set widest [expr { max($widest, $width) }]
    }
    list [expr { [llength $slices] == 4 && [llength $channel_widths] == 3 && $widest <= $channel_max_um }] \
      "[llength $slices] slices, channels [join $channel_widths { }] um (at most $channel_max_um)"
  }
}

# Hold every pin group to its die edge
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lappend pins $bterm
}
dict for { side patterns } [dict get $target sides] {
  check "pins_$side" {
    set count 0
    set wrong {}
    set idle {}
    foreach pattern $patterns {
      set matched 0
      foreach bterm $pins {
        if { ![string match $pattern [$bterm getName]] } {
          continue
        }
        incr matched
        incr count
        if { [llength [$bterm getBPins]] == 0 } {
          lappend wrong "[$bterm getName] unplaced"
        } elseif { [set edge [nearest_edge [centre [box_of $bterm]] $die]] ne $side } {
          lappend wrong "[$bterm getName] $edge"
        }
      }
      if { $matched == 0 } {
        lappend idle $pattern
      }
    }
    set figure "$count pins ([join $patterns { }]), [llength $wrong] elsewhere[some $wrong]"
    if { [llength $idle] > 0 } {
      append figure ", no pin matches [join $idle { }]"
    }
    list [expr { [llength $wrong] == 0 && [llength $idle] == 0 }] $figure
  }
}

# Place the memories flush with their edges, pins toward the logic
if { $level eq "slice" } {
  foreach { kind shape edge facing } {
    piconet_table 256x64 north south
    hypothesis_store 256x32 north south
    hit_log 256x48 south north
  } {
    check "macro_$kind" {
      set found [lsearch -all -inline -glob -index 0 [lmap inst $macros { list [[$inst getMaster] getName] $inst }] "RM_IHPSG13_1P_${shape}_*"]
      if { [llength $found] != 1 } {
        error "[llength $found] macros RM_IHPSG13_1P_${shape}, and one is needed"
      }
      set inst [lindex $found 0 1]
      lassign [box_of $inst] x0 y0 x1 y1
      if { $edge eq "north" } {
        set gap [expr { [lindex $core 3] - $y1 }]
      } else {
        set gap [expr { $y0 - [lindex $core 1] }]
      }
      set pins_face [pin_facing $inst A_*]
      list [expr { $gap <= $flush_um && $pins_face eq $facing }] \
        [format "%s %s, %.1f um from the %s edge, pins face %s" [$inst getName] [$inst getOrient] $gap $edge $pins_face]
    }
  }
}

# Stack the slices with one orientation, lanes toward the west
if { $level eq "top" } {
  check macro_slices {
    set orients [lsort -unique [lmap inst $slices { $inst getOrient }]]
    set columns [lsort -unique [lmap inst $slices { format %.2f [lindex [box_of $inst] 0] }]]
    set faces [lsort -unique [lmap inst $slices { pin_facing $inst lane_* }]]
    list [expr { [llength $slices] == 4 && [llength $orients] == 1 && [llength $columns] == 1 && $faces eq "west" }] \
      "[llength $slices] slices, orientation [join $orients { }], west edge at [join $columns { }] um, lane pins face [join $faces { }]"
  }
}

# Walk a scan net through buffers and inverters to the next chain element
proc scan_stops { net } {
  set stops {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] && [string match scan_in* $pin] } {
        lappend stops [list block $inst $pin]
      } elseif { $pin eq "SCD" && [string match sg13g2_sdf* [$master getName]] } {
        lappend stops [list flop $inst]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate|dlh|dll)} [$master getName]] && $pin in {A D} } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc output_net { inst pins } {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Follow each chain from its scan input to a scan output
proc trace_chain { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return [list unstitched 0 0 ""]
  }
  set flops 0
  set blocks 0
  while { 1 } {
    if { $net eq "NULL" } {
      return [list broken $flops $blocks "open net"]
    }
    set stops [scan_stops $net]
    set elements [lsearch -all -inline -not -index 0 $stops port]
    if { [llength $elements] == 0 } {
      if { [llength $stops] == 1 && $flops + $blocks > 0 } {
        return [list [[lindex $stops 0 1] getName] $flops $blocks ""]
      }
      if { $flops == 0 && $blocks == 0 } {
        return [list unstitched 0 0 ""]
      }
      return [list broken $flops $blocks "ends on [$net getName]"]
    }
    if { [llength $stops] > 1 } {
      return [list broken $flops $blocks "[$net getName] fans out to [llength $stops] chain elements"]
    }
    lassign [lindex $elements 0] kind inst pin
    if { $kind eq "flop" } {
      incr flops
      if { $flops > 100000 } {
        return [list broken $flops $blocks "loop"]
      }
      set net [output_net $inst {Q Q_N}]
    } else {
      incr blocks
      set net [output_net $inst [list [string map {scan_in scan_out} $pin]]]
    }
  }
}

# Count the chains once this level's own scan flops are stitched, and until then only the scan ports
check scan_chains {
  set inputs [lsort -dictionary [lsearch -all -inline [lmap bterm $pins { $bterm getName }] scan_in*]]
  set outputs [lsearch -all -inline [lmap bterm $pins { $bterm getName }] scan_out*]
  set wanted [dict get $target chains]
  set ports_ok [expr { [llength $inputs] == $wanted && [llength $outputs] == $wanted }]
  set linked 0
  set open 0
  foreach inst $cells {
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      if { [[$inst findITerm SCD] getNet] eq "NULL" } {
        incr open
      } else {
        incr linked
      }
    }
  }
  if { $linked == 0 } {
    list $ports_ok "not stitched yet ($open scan flops), [llength $inputs] scan inputs and [llength $outputs] scan outputs for $wanted chains"
  } else {
    set lengths {}
    set through 0
    set wrong {}
    foreach name $inputs {
      lassign [trace_chain [$block findBTerm $name]] end flops blocks reason
      if { $end eq "broken" || $end eq "unstitched" } {
        lappend wrong "$name after $flops flops[expr { $reason eq "" ? "" : ", $reason" }]"
      } elseif { $end ne [string map {scan_in scan_out} $name] } {
        lappend wrong "$name ends at $end"
      } else {
        lappend lengths $flops
        incr through [expr { $blocks > 0 }]
      }
    }
    set lengths [lsort -integer $lengths]
    list [expr { $ports_ok && [llength $lengths] == $wanted && $open == 0 }] \
      [format "%d of %d chains, %d through slices, %s to %s flops at this level, %d scan flops left out, %d broken%s" \
      [llength $lengths] $wanted $through [lindex $lengths 0] [lindex $lengths end] $open [llength $wrong] [some $wrong]]
  }
}

# Compare the top routing layer with the locked limits
check routing_layers {
  set text [read [open $limits]]
  if { ![regexp {\[routing\][^\[]*?top_layer\s*=\s*"([^"]+)"} $text -> locked] } {
    error "no \[routing\] top_layer in $limits"
  }
  set flow [need_env MAX_ROUTING_LAYER]
  set top [$tech findLayer $flow]
  if { $top eq "NULL" } {
    error "MAX_ROUTING_LAYER $flow is not a layer of the technology"
  }
  set high {}
  foreach bterm $pins {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
          lappend high [$bterm getName]
        }
      }
    }
  }
  list [expr { $flow eq $locked && [llength $high] == 0 }] \
    "MAX_ROUTING_LAYER $flow, limits $locked, [llength $high] pins above it[some $high]"
}

finish
