# Sharp edges at the slices' tight input pins
#
# The slice's timing views hold one setup and one hold figure for each input
# pin, written with an ideal edge at the pin, so the top does not see that a
# slow edge lengthens the path inside the slice. With the tie cells beside
# their registers (commit 2a0ae01) a one-drive port buffer drove lane_stb[1]
# of each slice (0.164 pF at the pin) with a 1.18 ns edge, and flat timing
# read the strobe's clock-gate enable inside slice 2 at -0.096 ns while the
# top's electrical stage had +0.124 ns on the views (the eleventh-pass run
# record). After the clock tree and before its timing repair, the driver of
# each slice input pin with less than SLICE_INPUT_SLACK ns of setup slack
# and more than SLICE_INPUT_SLEW ns of slew, on placement parasitics with
# the tree propagated, takes the next drive strength of its family, a pass
# at a time (four at most). A driver
# that is the strongest of its family, or a port, gets a four-drive buffer
# beside the pin instead. Pins with more slack keep their edges: about half
# of the slices' inputs are broadcast nets whose registers at the pin have
# half a period to spare. Run before global routing, the parasitics
# estimate here left the router's repair stopping on EST-0104.

set slack_limit $::env(SLICE_INPUT_SLACK)
set slew_limit $::env(SLICE_INPUT_SLEW)
set block [ord::get_db_block]
set db [ord::get_db]
set inserted 0
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set nets [dict create]
  foreach inst [get_cells -quiet u_slice*] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slack eq "" || $slew eq "" || $slack == "INF" || $slack >= $slack_limit || $slew <= $slew_limit} {
        continue
      }
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slice pin [get_full_name $pin] has no net in the database"
      }
      puts [format "Slice pin %s: setup slack %.3f ns, slew %.3f ns" [get_full_name $pin] $slack $slew]
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
  }
  if {[dict size $nets] == 0} {
    break
  }
  set resized 0
  set buffered 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set target ""
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^(.*_)(\d+)$} $master -> family drive]} {
        set stronger {}
        foreach lib_cell [get_lib_cells -quiet */${family}*] {
          set candidate [get_property $lib_cell name]
          if {[regexp "^[string map {. \\.} $family](\\d+)\$" $candidate -> size] && $size > $drive} {
            lappend stronger [list $size $candidate]
          }
        }
        if {$stronger ne ""} {
          set target [lindex [lsort -integer -index 0 $stronger] 0 1]
        }
      }
    }
    if {$target ne ""} {
      [$driver getInst] swapMaster [$db findMaster $target]
      incr resized
      continue
    }
    # A buffer beside the pins, which takes them from the net
    set index [incr inserted]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] slice_input_buffer_$index]
    set output [odb::dbNet_create $block slice_input_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  puts "Slice inputs, pass $pass: upsized $resized drivers and buffered $buffered nets"
}
if {$pass > 4} {
  puts "Slice inputs: pins were still over the limit after four passes"
}

# Put new buffers in the region beside them, then join and legalize
source $::env(HTR_FLOW_DIR)/common/region_cells.tcl
global_connect
detailed_placement
