# Top clock delay behind the slices

# Put the top's own registers behind a branch of their own
# The slices' gates and the top's registers would otherwise share one tree,
# whose leaves stand 1.8 ns from the root, and the slices then start 1.2 ns
# late. The top's registers hang on a buffer at the root instead, below
# which the tree builder balances them alone, while the root itself keeps a
# shallow tree.
#
# The branch starts with a delay cell ahead of that buffer, which clocks the
# top's registers about 0.6 ns later at the slow corner. The slices' boundary
# registers stand about 4 ns behind the clock pin (their gate and their own
# tree), the top's about 2.2 ns, so every path from a slice output into the
# top lost that skew. On the release's routed top, with the arc of the
# buffer here set from 0.33 to between 0.6 and 0.8 ns, no slice output and
# no lane strobe was among the twelve worst paths; at 1.0 ns the lane
# strobes missed by 0.31 ns, since their input delay counts from the mean
# arrival at the top's registers. The slices' BIST fail outputs then need
# hold repair at the fast corner.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {[$port_box xMin] - 20 * [$block getDbUnitsPerMicron]}]
set y [$port_box yMin]

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match u_slice_gate* [[$iterm getInst] getName]]} {
    continue
  }
  lappend sinks $iterm
}

set input $clock_net
set stage 0
foreach name $::env(CLOCK_DELAY_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $name for the top's clock delay"
  }
  set cell [odb::dbInst_create $block $master "clock_delay_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clock_delay_net_$stage"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  set input $output
  incr stage
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input
}
global_connect
puts "Moved [llength $sinks] clock sinks behind $::env(CLOCK_DELAY_CELLS)"
