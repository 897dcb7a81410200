# abstract and netlists of the routed block
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# keep-out square at the southwest corner
set keepout [odb::dbDoubleProperty_find $block keepout_um]
if {$keepout eq "NULL"} {
    error "the database has no keep-out property"
}
set file [open $out/keepout_um w]
puts $file [format %.3f [$keepout getValue]]
close $file
set side [expr {round([$keepout getValue] * [$block getDbUnitsPerMicron])}]

# The floorplan closes the keep-out with a routing obstruction on every layer and a
# placement blockage, which the abstract writer would copy as obstructions up to TopMetal2.
# They keep the block's own cells and wires out, so this session deletes them before the
# abstract is written and the parent may use the square.
proc inside {box side} {
    expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $side && [$box yMax] <= $side}
}
foreach obstruction [$block getObstructions] {
    if {[inside [$obstruction getBBox] $side]} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach blockage [$block getBlockages] {
    if {[inside [$blockage getBBox] $side]} {
        odb::dbBlockage_destroy $blockage
    }
}

write_abstract_lef $out/unukalhai.lef
write_verilog $out/unukalhai.v
write_verilog -include_pwr_gnd $out/unukalhai_power.v
