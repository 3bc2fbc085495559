# Parasitics and constraints for the hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

# Extract once and scale to each corner
# The rules hold one nominal model, and the corners lie 12% either side of it,
# as in the repair stage. Each adjust_rc scales the extracted values, not the
# last scaled ones.
if {$::env(VIEW_STEP) eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $views/${name}_$corner.spef
    puts "Wrote $views/${name}_$corner.spef at $scale x nominal"
  }
  exit
}

# Read the mode's constraints on the extracted layout
# The port budgets in the SDC refer to the mean clock arrival, which needs
# the parasitics and the propagated tree before the SDC is read.
set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${name}_$corner.spef
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write it out resolved, so that it stands without the project's scripts
write_sdc -no_timestamp $views/${name}_$mode.sdc
puts "Wrote $views/${name}_$mode.sdc for mode $mode"
