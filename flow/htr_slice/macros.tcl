# Slice macros and lane region

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site 0.48

# Find a macro by its master
proc find_macro {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set pico [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set hyp [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist]
set hit [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist]

# Put the piconet table in the north-west corner
# The allocator and the lanes read it, and its pins face south.
lassign [macro_size $pico] width height
place_macro -macro_name [$pico getName] -orientation R0 \
  -location [list $core_lx [expr {$core_uy - $height}]]

# Put the hypothesis store in the north-east corner, pins facing south
# Leave one site free at the east edge, because place_macro moves the macro
# 0.42 um east onto the track grid.
lassign [macro_size $hyp] width height
set x [expr {floor(($core_ux - $width) / $site) * $site - $site}]
place_macro -macro_name [$hyp getName] -orientation R0 \
  -location [list $x [expr {$core_uy - $height}]]

# Put the hit log on the south edge under the kernels
# Mirrored, its pin row faces north toward the logic.
lassign [macro_size $hit] width height
set x [expr {round(($core_lx + 0.65 * ($core_ux - $core_lx) - $width / 2) / $site) * $site}]
place_macro -macro_name [$hit getName] -orientation MX -location [list $x $core_ly]

foreach inst [list $pico $hyp $hit] {
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] ([[$inst getMaster] getName]) [$inst getOrient] at [$inst getLocation]"
}

# Collect the lanes, the piconet table's wrapper and the allocator's output stage
# The table lies in the west end, so its wrapper's cells must be allowed
# there too. The macro itself stays out of the group. The allocator's other
# cells are free: fenced with the lanes, every net between it and the
# kernels, the matcher and the map queue crossed the boundary, and the
# global router overflowed there (fourteenth pass, 81 overflows after 30
# rounds against none after 3 with the allocator free). Its tuning-word and
# load launch registers stay in the region beside the west pins.
set west_cells {}
set launch_cells 0
foreach modinst [$block getModInsts] {
  set module [[$modinst getMaster] getName]
  if {[string match htr_lane_alloc* $module]} {
    foreach inst [[$modinst getMaster] getLeafInsts] {
      set leaf [lindex [split [$inst getName] /] end]
      if {[string match {tune_chan\\\[*} $leaf] || [string match {tune_load\\\[*} $leaf]} {
        lappend west_cells $inst
        incr launch_cells
      }
    }
    continue
  }
  foreach unit {htr_gfsk_lane htr_sram_pico} {
    if {![string match $unit* $module]} {
      continue
    }
    foreach inst [[$modinst getMaster] getLeafInsts] {
      if {![[$inst getMaster] isBlock]} {
        lappend west_cells $inst
      }
    }
  }
}
set launch_bits [expr {[llength [get_ports tune_chan*]] + [llength [get_ports tune_load*]]}]
if {$launch_cells != $launch_bits} {
  error "found $launch_cells tuning and load launch registers in the allocator, expected $launch_bits"
}

# Add the cells that sit between the west pins and the region's units
# Such a cell (the load strobe's mask on tune_load) belongs to no unit, and
# outside the region it would put the pin and its register 500 um apart.
set in_west [dict create]
foreach inst $west_cells {
  dict set in_west [$inst getName] 1
}
set port_cells 0
foreach port [get_ports {lane_i* lane_q* lane_stb* tune_chan* tune_load*}] {
  set net [$block findNet [get_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $in_west [$inst getName]]} {
      continue
    }
    dict set in_west [$inst getName] 1
    lappend west_cells $inst
    incr port_cells
  }
}
puts "Lane region: $launch_cells launch registers of the allocator and $port_cells cells at the west pins"

# Sum standard-cell area on each side
set west_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
}
foreach inst $west_cells {
  set master [$inst getMaster]
  set west_area [expr {$west_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$west_area == 0.0} {
  error "no lane cells found"
}

# Core area free of macros and their keep-outs west of x
proc free_area_west_of {x} {
  upvar core_lx core_lx core_ly core_ly core_uy core_uy dbu dbu
  set area [expr {($x - $core_lx) * ($core_uy - $core_ly)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $::env(MACRO_KEEPOUT_X)}]
    set ux [expr {[$box xMax] / double($dbu) + $::env(MACRO_KEEPOUT_X)}]
    set ly [expr {max($core_ly, [$box yMin] / double($dbu) - $::env(MACRO_KEEPOUT_Y))}]
    set uy [expr {min($core_uy, [$box yMax] / double($dbu) + $::env(MACRO_KEEPOUT_Y))}]
    set overlap [expr {min($x, $ux) - max($core_lx, $lx)}]
    if {$overlap > 0} {
      set area [expr {$area - $overlap * ($uy - $ly)}]
    }
  }
  return $area
}

# Draw the boundary where both sides reach the same utilization after repair
set east_growth $::env(REGION_EAST_GROWTH)
set free_total [free_area_west_of $core_ux]
set low $core_lx
set high $core_ux
while {$high - $low > $site} {
  set middle [expr {($low + $high) / 2}]
  set free_west [free_area_west_of $middle]
  set east_util [expr {$east_growth * ($total_area - $west_area) / ($free_total - $free_west)}]
  if {$west_area / $free_west > $east_util} {
    set low $middle
  } else {
    set high $middle
  }
}
set boundary [expr {round($high / $site) * $site}]
set west_util [expr {100 * $west_area / [free_area_west_of $boundary]}]
set east_util [expr {100 * ($total_area - $west_area) / ($free_total - [free_area_west_of $boundary])}]
puts [format "Lane region ends at x = %.2f um: west %.1f%%, east %.1f%% (synthesized cells)" \
  $boundary $west_util $east_util]

# Fence the west cells
# Buffers added later join no group. The legalization hooks add those placed
# inside the fence to its group.
set region [odb::dbRegion_create $block lane_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($boundary * $dbu)}] [expr {round($core_uy * $dbu)}]
set group [odb::dbGroup_create $region lane_group]
foreach inst $west_cells {
  $group addInst $inst
}
puts "Lane region holds [llength $west_cells] cells"
