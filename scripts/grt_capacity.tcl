# Blocked Metal5 tracks per global-routing cell along rows across the echo columns,
# for the router's top layer at Metal5 and at TopMetal1 (TopMetal1 then at zero capacity).
# Usage: GRT_ODB=FILE GRT_TOP=Metal5|TopMetal1 openroad -no_init -exit scripts/grt_capacity.tcl
# It routes no signal: every signal net is removed from the loaded copy, so the
# figures are the grid's blockages alone (the database on disk is not written).
set odb [expr {[info exists ::env(GRT_ODB)] ? $::env(GRT_ODB) : ""}]
if {$odb eq "" || ![file exists $odb]} {
    puts stderr "grt_capacity: no database given or found: '$odb'"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
set top [expr {[info exists ::env(GRT_TOP)] ? $::env(GRT_TOP) : "Metal5"}]
set_routing_layers -signal Metal2-$top
if {$top ne "Metal5"} {
    set_global_routing_layer_adjustment $top 1.0
}
set_thread_count 1
global_route -allow_congestion
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts stderr "grt_capacity: the router left no grid"
    exit 1
}
set layer [[[ord::get_db] getTech] findLayer Metal5]
# rows over weight_2/weight_0, prev_2/prev_0 and the cells south of the columns
foreach y {1060 700 300} {
    set yi [$grid getYIdx [expr {$y * 1000}]]
    set row [list]
    for {set x 1940000} {$x < 2420000} {incr x 7200} {
        set xi [$grid getXIdx $x]
        lappend row [expr {int([$grid getUsage $layer $xi $yi])}]/[expr {int([$grid getCapacity $layer $xi $yi])}]
    }
    puts "top $top Metal5 y=$y um, x from 1940 um in 7.2 um cells, blocked/tracks: [join $row { }]"
}
