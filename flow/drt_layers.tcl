# Detailed routing: signals stay on Metal2 to Metal5.
# Global routing ran with TopMetal1 at zero capacity (flow/grt_layers.tcl); a guide
# on it would be a signal above the top routing layer, so it stops the flow here.
set block [ord::get_db_block]
set above 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "TopMetal1"} {
            incr above
        }
    }
}
if {$above > 0} {
    utl::error FLW 61 "$above global-route guides lie on TopMetal1, above the top routing layer"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "drt_layers: no guide on TopMetal1; routing layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
