# Before detailed routing (PRE_DETAIL_ROUTE_TCL).
# 1. Cells that serve a memory pin from the memory's back, within 100 um of it, move to
#    the pin's side. In the first detailed route of revision A (reva-route-1) hold and
#    wire buffers in the 80 um channel south of FFT buffer 1 fed its pins on its north
#    edge; their nets crossed the memory on Metal5 and came down beside its Metal4
#    supply pins, and 17 to 23 violations stayed there from the 10th to the 46th round.
#    The moved cells' nets get new global routes.
# 2. flow/drt_layers.tcl: no guide on TopMetal1, routing layers back to Metal2-Metal5.
source $::env(FLOW_DIR)/pin_side.tcl
set block [ord::get_db_block]
global_route -start_incremental
set moved [move_to_pin_side [$block getNets] [expr {100 * [$block getDbUnitsPerMicron]}]]
foreach net [nets_of $moved] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "pre_route: [llength $moved] cells moved to the pin side of their memory"
source $::env(FLOW_DIR)/drt_layers.tcl
