# Scan flops and clock-gate test enables

set block [ord::get_db_block]

# Tie inferred clock gates to test_mode
# Synthesis leaves SCE of its own gates on a tie-low cell. Drive SCE from
# test_mode instead, so that every register is clocked during shift.
set test_mode [[$block findBTerm test_mode] getNet]
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $test_mode} {
    continue
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      lappend ties [$iterm getInst]
    }
  }
  if {[llength $ties] == 0} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr tied
  if {[llength [$net getITerms]] == [llength $ties]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
puts "Tied $tied inferred clock gates to test_mode"

# Swap flops for scan flops
# The grid must not exist yet, since scan_replace stops once it does.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# Drive every scan enable from scan_en
# The chains are stitched by location after placement. The enable is wired
# now, so that placement repair builds its buffer tree.
set scan_en [[$block findBTerm scan_en] getNet]
set enabled 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_en
    incr enabled
  }
}
puts "Connected $enabled scan enables to scan_en"
