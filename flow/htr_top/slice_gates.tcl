# Slice clock gates at the slices' clock pins

# Move each slice's gate beside the slice's clock pin
# The placer pulls a gate toward its enable register, and one gate stood
# 1.16 mm from its slice, which put that slice's clock 1 ns behind the
# others. The legalizer after the tree settles the gates into their rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "htr_slice"} {
    continue
  }
  set pin [$slice findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match *lgcp* [[$gate getMaster] getName]]} {
    error "no clock gate drives [$slice getName]/clk"
  }
  set pin_box [$pin getBBox]
  set x [expr {[[$slice getBBox] xMax] + 2 * $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  ::place_on_row $block $gate $x $y
  puts "Placed [$gate getName] at [$gate getLocation] beside [$slice getName]/clk"
}

# Buffer each gate's output to the slice
# The slice's clock pin loads its gate with 190 fF, which took the gate
# 1.04 ns at the slow corner. The tree builder skips a net with one sink,
# so the buffer is placed here.
set master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "htr_slice"} {
    continue
  }
  set pin [$slice findITerm clk]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master clock_[$slice getName]_buffer]
  set pin_box [$pin getBBox]
  ::place_on_row $block $buffer [expr {[[$slice getBBox] xMax] + 2 * $dbu}] [$pin_box yMin]
  set output [odb::dbNet_create $block clock_[$slice getName]]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $pin connect $output
  puts "Buffered [$slice getName]/clk with [$buffer getName]"
}
global_connect
