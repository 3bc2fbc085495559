# Top after the clock tree

# Buffer the clock gates that drive a long wire, give the slices' tight
# input pins sharp edges, then repair timing as at every level
source $::env(HTR_FLOW_DIR)/htr_top/gate_buffers.tcl
set ::clock_tree_built 1
read_sdc $::env(HTR_SDC_FILE)
source $::env(HTR_FLOW_DIR)/htr_top/slice_input_slew.tcl
source $::env(HTR_FLOW_DIR)/common/post_cts.tcl
