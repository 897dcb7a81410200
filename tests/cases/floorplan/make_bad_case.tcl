# writes bad_floorplan.def from a revision A floorplan database
# Usage: openroad -exit tests/cases/floorplan/make_bad_case.tcl, with FLOORPLAN set to
# the 2_floorplan.odb of a revision A run.

read_db $::env(FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep the macros, the pins, the blockages and one cell
set kept ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {$kept eq ""} {
        set kept $inst
        continue
    }
    odb::dbInst_destroy $inst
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

# a cell in the keep-out
$kept setLocation [expr {round(100 * $dbu)}] [expr {round(100 * $dbu)}]
$kept setPlacementStatus PLACED

# ring 2 turned to face south
foreach inst [$block getInsts] {
    if {[string match "*u_ring_2.*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# a sample pin on the north edge and an output-tone pin near the northeast corner
set die [$block getDieArea]
foreach {name x y} [list smp_valid 1500 [expr {[$die yMax] / double($dbu)}] rx_valid [expr {[$die xMax] / double($dbu)}] [expr {0.95 * [$die yMax] / double($dbu)}]] {
    place_pin -pin_name $name -layer [expr {$name eq "smp_valid" ? "Metal2" : "Metal3"}] -location [list $x $y] -pin_size {0.28 1.0} -force_to_die_boundary
}

write_def [file join [file dirname [info script]] bad_floorplan.def]
