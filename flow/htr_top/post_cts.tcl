# Top after the clock tree

# Buffer the clock gates that drive a long wire, then repair timing as at
# every level
source $::env(HTR_FLOW_DIR)/htr_top/gate_buffers.tcl
source $::env(HTR_FLOW_DIR)/common/post_cts.tcl
