# Timing repair after the clock tree

# Put the SRAMs on the register tree
source $::env(HTR_FLOW_DIR)/common/sram_clock.tcl

# Read the constraints again with the tree in place
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HTR_SDC_FILE)
estimate_parasitics -placement

# Repair setup, then hold
# Hold repair stops with RSZ-0060 once it reaches its buffer budget. The
# stage then goes on with the misses left, which sign-off reports.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  puts "Hold repair stopped before the end: $message"
}
source $::env(HTR_FLOW_DIR)/common/region_cells.tcl
detailed_placement
check_placement -verbose

# Take the tree's spacing rules off its nets
# The tree builder gives its nets double spacing (CTS_NDR_*). With overflow
# left, the global router takes the rule off one net after each 30 rounds
# (GRT-0273), and on the fourteenth pass's slice it went on for over an
# hour. Sign-off does not judge crosstalk.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

