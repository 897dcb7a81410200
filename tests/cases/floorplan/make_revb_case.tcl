# writes revb_moved_pin.def from a revision B floorplan database
# Usage: openroad -exit tests/cases/floorplan/make_revb_case.tcl, with FLOORPLAN set to
# the 2_floorplan.odb of a revision B run.

read_db $::env(FLOORPLAN)
set block [ord::get_db_block]

# only the macros, the blockages and the pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    } elseif {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# one bus pin moved along the south edge by a pin pitch
set box [[lindex [[$block findBTerm {axi_wdata[0]}] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.92}]
place_pin -pin_name {axi_wdata[0]} -layer Metal2 -location [list $x 0.0] -pin_size {0.28 1.0} -force_to_die_boundary

write_def [file join [file dirname [info script]] revb_moved_pin.def]
