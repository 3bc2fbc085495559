# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map register arrays without widening them
# A widened array becomes rows of several elements, whose names collide with
# the RTL's element names, so the equivalence check pairs the wrong registers.
# The synth command's own memory pass widens, so the arrays are collected and
# mapped here, after the coarse steps that narrow them, each element a
# register of its own.
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
opt_clean
memory -nomap -nowiden

# Refuse inferred memories, which belong behind the SRAM wrappers
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# Keep every module, so that placement can find a unit's cells by its instance
synth -run :fine
keep_hierarchy
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate register groups that share an enable
# The gates come out with SCE tied low. The floorplan step ties SCE to
# test_mode, which is not a port of every module.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
