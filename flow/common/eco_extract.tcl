# Extraction for the repair stage

read_db $::env(ECO_EXTRACT_ODB)

# Give the vias the technology LEF's resistance
# The rules hold one nominal model and no via resistance, so the vias take
# the LEF's values, as sign-off extracts them.
set tech [ord::get_db_tech]
set file [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT"
      && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
  }
}
close $file

# Extract the nominal corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
puts "Extracted [file tail $::env(ECO_EXTRACT_ODB)] to [file tail $::env(ECO_EXTRACT_SPEF)]"
