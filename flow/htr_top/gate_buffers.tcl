# Top clock gates behind a buffer

# The tree builder puts a gated tree's root buffer among its sinks and leaves
# the gate where placement put it, so a gate can drive a millimetre of wire
# alone: on the fifth pass's top the BIST gate drove 340 fF at a slew of
# 2.1 ns and clocked its registers 2.8 ns after the others, which made the
# worst setup path (BIST status into the register port's read data), and
# the event store's gates held its port registers 1.4 ns after evt_valid.
# Each gate whose output net spans more than TOP_GATE_BUFFER_UM
# (half-perimeter of its pins) gets a clock buffer beside it, which drives
# the wire, before timing is repaired after the tree. In the repair stage on
# the routed database the same edit stopped the incremental global route
# (GRT-0228), so it is made here.
proc buffer_clock_gates {limit_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "No cell $cell to buffer clock gates with"
  }
  set count 0
  if {![info exists ::gate_buffer_count]} {
    set ::gate_buffer_count 0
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
    set buffer [odb::dbInst_create $block $master "gate_buffer_$::gate_buffer_count"]
    set inner [odb::dbNet_create $block "gate_buffer_net_$::gate_buffer_count"]
    $inner setSigType CLOCK
    $output disconnect
    $output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    incr ::gate_buffer_count
    puts [format "Buffered clock gate %s, whose net %s spans %.1f um" [$inst getName] [$net getName] $span]
  }
  global_connect
  puts "Buffered $count clock gates over $limit_um um"
  return $count
}

buffer_clock_gates $::env(TOP_GATE_BUFFER_UM) $::env(CLOCK_DELAY_CELL)
