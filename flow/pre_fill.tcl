# Before fill (PRE_FILLCELL_TCL): the repair after routing, on extracted parasitics, in
# three sessions of its own, because the resizer crashes on a loaded routed database and a
# second detailed route after resizing crashes in the router's session:
#   plan    (route_repair_plan.tcl)   edits planned on a copy without wires, legalised
#   make    (route_repair.tcl)        edits made on the routed database, nets routed again,
#                                     fill placed: results/5_2_route_repaired.odb
#   measure (route_repair_plan.tcl)   the repaired database extracted in a fresh session
# This session goes on to fill the routed database as it is; flow/post_fill.tcl puts the
# repaired database in its place only if it measured better (reports/5_2_route_repair.rpt
# says which was kept). In reva-route-4 the repair made setup 0.72 ns worse.
set repair_report $::env(REPORTS_DIR)/5_2_route_repair.rpt
close [open $repair_report w]
file delete -force $::env(RESULTS_DIR)/5_2_route_repaired.odb $::env(RESULTS_DIR)/5_2_route_edits.tcl
set ::route_repair_kept routed

proc repair_session {script log args} {
    exec env {*}$args $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/$script >& $::env(LOG_DIR)/$log
}

# worst setup (slow) and hold (both corners) of one label in the report
proc repair_figures {label} {
    set handle [open $::env(REPORTS_DIR)/5_2_route_repair.rpt]
    set text [read $handle]
    close $handle
    set figures [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+(slow|fast)\s+setup WNS\s+(\S+)\s+TNS\s+(\S+)\s+hold WNS\s+(\S+)\s+TNS\s+(\S+)} $line -> name corner wns tns hold_wns hold_tns]
            && $name eq $label} {
            dict set figures $corner [list $wns $tns $hold_wns]
        }
    }
    if {![dict exists $figures slow] || ![dict exists $figures fast]} {
        utl::error FLW 81 "repair after routing: no '$label' slack lines in 5_2_route_repair.rpt"
    }
    lassign [dict get $figures slow] setup tns slow_hold
    set hold [expr {min($slow_hold, [lindex [dict get $figures fast] 2])}]
    return [list $setup $tns $hold]
}

# the worse of the negative setup and hold slacks decide; TNS breaks a tie
proc repair_better {after before} {
    lassign $after setup_a tns_a hold_a
    lassign $before setup_b tns_b hold_b
    set score_a [expr {min($setup_a, 0.0) + min($hold_a, 0.0)}]
    set score_b [expr {min($setup_b, 0.0) + min($hold_b, 0.0)}]
    if {$score_a != $score_b} {
        return [expr {$score_a > $score_b}]
    }
    return [expr {$tns_a > $tns_b}]
}

repair_session route_repair_plan.tcl 5_2_route_repair_plan.log REPAIR_INPUT=5_2_route.odb
set before [repair_figures before]
if {[file size $::env(RESULTS_DIR)/5_2_route_edits.tcl] == 0} {
    set note "kept: the routed database (no plan made)"
} else {
    repair_session route_repair.tcl 5_2_route_repair_make.log REPAIR_INPUT=5_2_route.odb
    repair_session route_repair_plan.tcl 5_2_route_repair_after.log REPAIR_INPUT=5_2_route_repaired.odb REPAIR_MEASURE_ONLY=1
    set after [repair_figures after]
    if {[repair_better $after $before]} {
        set ::route_repair_kept repaired
        set note "kept: the repaired database"
    } else {
        set note "kept: the routed database (the repaired one measured worse)"
    }
}
set handle [open $repair_report a]
puts $handle $note
close $handle
puts "repair after routing: $note"
