# Slice before global routing

source $::env(HTR_FLOW_DIR)/common/pre_global_route.tcl
source $::env(HTR_FLOW_DIR)/htr_slice/sram_antennas.tcl
