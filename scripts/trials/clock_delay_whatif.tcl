# What-if: the top's timing with its clock delay cell set to another delay
#
# Reads a routed top's netlist and the repair stage's extraction at one
# corner, sets the arc of clock_delay_0 to WHATIF_DELAY_NS by an SDF file
# (0 keeps the computed delay), reads the top's constraints in sign-off's
# func mode and prints the worst setup and hold slack with the twelve worst
# endpoints of each. Used in the eighth pass to choose the top's clock delay.
#
#   WHATIF_TOP=build/htr_top/results/ihp-sg13g2/htr_top/base \
#   WHATIF_SLICE=build/htr_slice/results/ihp-sg13g2/htr_slice/base \
#   WHATIF_CORNER=slow WHATIF_DELAY_NS=0.9 sta -no_init -exit scripts/trials/clock_delay_whatif.tcl
#
# The corner is slow or fast; the stage's extraction is eco_CORNER.spef.

foreach name {WHATIF_TOP WHATIF_SLICE WHATIF_CORNER WHATIF_DELAY_NS} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
set top $::env(WHATIF_TOP)
set corner $::env(WHATIF_CORNER)
set delay $::env(WHATIF_DELAY_NS)
set library [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$library
read_liberty $::env(WHATIF_SLICE)/htr_slice_$corner.lib
read_verilog $top/6_final.v
link_design htr_top
read_spef $top/eco_$corner.spef
if {$delay > 0} {
  set sdf [file join [pwd] clock_delay_whatif_${corner}_$delay.sdf]
  set file [open $sdf w]
  puts $file "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"htr_top\") (TIMESCALE 1ns)"
  puts $file " (CELL (CELLTYPE \"[get_property [get_cells clock_delay_0] ref_name]\") (INSTANCE clock_delay_0)"
  puts $file "  (DELAY (ABSOLUTE (IOPATH A X ($delay) ($delay))))))"
  close $file
  read_sdf $sdf
  file delete $sdf
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] ../../constraints/htr_top.sdc]
set_propagated_clock [all_clocks]

puts [format "corner %s delay %s setup %.3f ns (TNS %.3f) hold %.3f ns (TNS %.3f)" $corner $delay \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
foreach {kind side} {setup max hold min} {
  foreach end [lrange [find_timing_paths -path_delay $side -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] 0 11] {
    puts [format "  %s %8.3f %s -> %s" $kind [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
