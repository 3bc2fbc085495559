# Top before global routing

# Reserve less of each layer than in the slice
# The event store and the merge fill the east column, and with the slice's
# reserves the global router still overflowed there after four rounds.
source $::env(HTR_FLOW_DIR)/common/pre_global_route.tcl
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.1

source $::env(HTR_FLOW_DIR)/htr_top/slice_antennas.tcl
