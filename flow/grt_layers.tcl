# Global routing: TopMetal1 joins the layer range at zero capacity.
# With Metal5 as the router's top layer, the router takes 14 of 18 Metal5 tracks
# of every grid cell over a memory (and all 18 in one column a memory), although
# neither the memories' abstracts nor the grid put more than a strap in every
# fourth pin pair there. With TopMetal1 in the range, Metal5 over the memories
# keeps the tracks between the straps (runs/reva-grt-3.rst). TopMetal1 gets an
# adjustment of 1.0, so no signal is routed on it; flow/drt_layers.tcl fails on
# any guide there and sets the range back to Metal5 before detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
