source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each planned position takes exactly one instance of its master
set placed {}
foreach entry [plan_macros] {
    lassign $entry pattern master orient x y
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 30 "[llength $found] instances of $master match $pattern"
    }
    set inst [lindex $found 0]
    # the location is the lower left corner of the turned outline, on the 5 nm grid
    $inst setOrient $orient
    $inst setLocation [expr {5 * round($x * $dbu / 5.0)}] [expr {5 * round($y * $dbu / 5.0)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        utl::error FLW 31 "[$inst getName] has no place in the plan"
    }
}

# soft blockages keep cells out of the bus passages between macros
proc soft_blockage {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
        }
    }
}

# between the two ring stacks
lassign [macro_box {u_ring_0[./]}] - - west_edge top
lassign [macro_box {u_ring_5[./]}] east_edge bottom
soft_blockage $west_edge $bottom $east_edge $top

# between the tap and buffer of the row on the keep-out
lassign [macro_box {u_tap_1[./]}] - bottom west_edge top
lassign [macro_box {u_fftbuf_1[./]}] east_edge
soft_blockage $west_edge $bottom $east_edge $top

# echo channels: only a strip along each pin edge takes cells
# logic placed behind a column can cross it on Metal5 only, which overflowed global routing
set strip 40.0
lassign [macro_box {u_weight_1[./]}] - - east_edge top
lassign [macro_box {u_prev_1[./]}] - bottom
set core_east [plan_um [[$block getCoreArea] xMax]]
soft_blockage [expr {$east_edge + $strip}] $bottom $core_east $top
lassign [macro_box {u_weight_2[./]}] - - west_edge
lassign [macro_box {u_weight_0[./]}] east_edge
soft_blockage $west_edge $bottom [expr {$east_edge - $strip}] $top
