# Top clock delay behind the slices

# Put the top's own registers behind a branch of their own
# The slices' gates and the top's registers would otherwise share one tree,
# whose leaves stand 1.8 ns from the root, and the slices then start 1.2 ns
# late. The top's registers hang on a buffer at the root instead, below
# which the tree builder balances them alone, while the root itself keeps a
# shallow tree.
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

set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set input $clock_net
for {set stage 0} {$stage < $::env(CLOCK_DELAY_STAGES)} {incr stage} {
  set cell [odb::dbInst_create $block $master "clock_delay_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clock_delay_net_$stage"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  set input $output
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input
}
global_connect
puts "Moved [llength $sinks] clock sinks behind $::env(CLOCK_DELAY_STAGES) stages of $::env(CLOCK_DELAY_CELL)"
