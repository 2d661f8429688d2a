# ring_stop global routing capacity

# The macro row leaves vertical tracks only in its pin channels and on M5 over
# the macros, between the macro grid's straps. At the platform's 25% derate on
# every layer the central channel overflowed by one track a gcell, and at 10%
# one gcell on M3 still did, so the vertical layers keep 5%.
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M5 0.05
