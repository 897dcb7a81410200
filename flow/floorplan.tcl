source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out at the southwest corner: no cell, wire, strap or pin
set keepout $::env(KEEPOUT)
odb::dbDoubleProperty_create $block keepout_um $keepout
set side [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block 0 0 $side $side
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 $side $side
    }
}

source $::env(FLOW_DIR)/pins.tcl
