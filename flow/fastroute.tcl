set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# reductions for the placer's routability estimate, which inflates cells where they run short
# The stock reductions left global routing 16,414 tracks over, these 7,923 on the same
# placement. Global routing itself uses those of flow/grt_layers.tcl.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
