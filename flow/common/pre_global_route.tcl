# Global routing capacity

# Reserve more of Metal2 than of the layers above
# Crowded Metal2 slows the detailed router most. Adjustments of 0.65 and 0.5
# on Metal2 and Metal3 left the slice overflowing after 90 rounds of the
# global router. With the slot-phase retune, 0.3 on Metal3 and 0.15 above
# left 16 overflows after 30 rounds, all on the horizontal layers where the
# lanes' region meets the kernels', so those layers keep less in reserve.
# The repairs of the fourteenth pass took that to 204 overflows (Metal5 138,
# Metal3 50, mostly in the gcell column west of the boundary), and 0.1 on
# Metal3 and 0.05 above routed with none after 14 extra rounds, but left the
# detailed router 2.5 hours at the boundary. With the allocator outside the
# lane region, 0.2 on Metal3 and 0.1 above routed with none after 3 extra
# rounds (fourteenth pass, scratch placement), so the slice keeps them.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
