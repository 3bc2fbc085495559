# Slice constraints

# Select the mode
# Sign-off names the mode. The flow runs with the test controls left free, so
# that both the functional and the shift paths are timed and repaired.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 7.35
}

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
  # Hold scan off in function, so only functional paths are timed
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan on in shift, so only chain paths and gate bypasses are timed
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Give paths from the test controls five core periods, close to the
  # tester's 40 ns, while the flow times both modes in one run
  set_multicycle_path 5 -setup -from [get_ports {test_mode scan_en}]
  set_multicycle_path 4 -hold -from [get_ports {test_mode scan_en}]
}

# Drivers and loads
# Every slice pin faces a register or a buffer of the top a few tens of
# microns away. The flow leaves the clock pin undriven, since the timing
# views are written from its constraints and would count that driver into
# every arc.
if {$mode eq "flow"} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
# Each side of the slice boundary gets half the period, measured from the
# mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Reset
# The reset reaches every register of the slice, so the slice takes the
# larger share of the period for its buffer tree.
set_input_delay {*}$core -max [expr {0.3 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Test controls
set controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max $budget $controls
set_input_delay {*}$core -min 0.0 $controls

# Scan chains
set_input_delay {*}$core -max $budget [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $budget [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Lane samples and tuning words
set lanes_in [get_ports {lane_i* lane_q* lane_stb*}]
set lanes_out [get_ports {tune_chan* tune_load*}]
set_input_delay {*}$core -max $budget $lanes_in
set_input_delay {*}$core -min 0.0 $lanes_in
set_output_delay {*}$core -max $budget $lanes_out
set_output_delay {*}$core -min 0.0 $lanes_out

# Timebase
set_input_delay {*}$core -max $budget [get_ports time_*]
set_input_delay {*}$core -min 0.0 [get_ports time_*]

# Register bus
set cfg_in [get_ports {cfg_valid cfg_we cfg_addr* cfg_wdata* cfg_track_en}]
set cfg_out [get_ports {cfg_done cfg_err cfg_rdata*}]
set_input_delay {*}$core -max $budget $cfg_in
set_input_delay {*}$core -min 0.0 $cfg_in
set_output_delay {*}$core -max $budget $cfg_out
set_output_delay {*}$core -min 0.0 $cfg_out

# Search commands
set srch_in [get_ports {srch_start srch_pico* srch_mode srch_base* srch_count* srch_thresh*}]
set_input_delay {*}$core -max $budget $srch_in
set_input_delay {*}$core -min 0.0 $srch_in
set_output_delay {*}$core -max $budget [get_ports srch_busy]
set_output_delay {*}$core -min 0.0 [get_ports srch_busy]

# Detect and search records
set det_out [get_ports {det_valid det_data* det_busy}]
set_input_delay {*}$core -max $budget [get_ports det_credit]
set_input_delay {*}$core -min 0.0 [get_ports det_credit]
set_output_delay {*}$core -max $budget $det_out
set_output_delay {*}$core -min 0.0 $det_out

# Memory BIST
set bist_in [get_ports {bist_mode bist_valid bist_we bist_addr* bist_data bist_check bist_clear}]
set_input_delay {*}$core -max $budget $bist_in
set_input_delay {*}$core -min 0.0 $bist_in
set_output_delay {*}$core -max $budget [get_ports bist_fail*]
set_output_delay {*}$core -min 0.0 [get_ports bist_fail*]
