# Top global route layers

# Keep less of M2, M4 and M6 in reserve
# The channels carry their horizontal routes on M2, M4 and M6. Run 8 routed
# without a violation at the platform's 25% reserve on every layer, and run
# 10 kept 100 overflowing gcell edges at the same reserve, 90 of them on M6
# by the pin stage west of the hash partition. With less reserve on M4 and
# M6 alone, the 713 hold buffers of the repair after global route then
# overflowed again (GRT-0232), so M2 keeps less as well.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
