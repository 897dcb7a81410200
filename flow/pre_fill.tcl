# Before fill (PRE_FILLCELL_TCL): the repair after routing, on extracted parasitics, in
# three sessions of its own, because the resizer crashes on a loaded routed database and a
# second detailed route after resizing crashes in the router's session:
#   plan    (route_repair_plan.tcl)   edits planned on a copy without wires, legalised
#   make    (route_repair.tcl)        edits made on the routed database, nets routed again,
#                                     fill placed: results/5_2_route_repaired_PASS.odb
#   measure (route_repair_plan.tcl)   the repaired database extracted in a fresh session
# ROUTE_REPAIR_PASSES passes, then ROUTE_ECO_ROUNDS rounds of the closure ECO
# (flow/route_eco.tcl, planned with the wires in place), each start from the best
# database so far, and stop at the first that does not measure better. This session goes on to fill the routed database
# as it is; flow/post_fill.tcl puts the kept repaired database in its place
# (reports/5_2_route_repair.rpt says which). In reva-route-4 the repair made setup
# 0.72 ns worse.
set repair_report $::env(REPORTS_DIR)/5_2_route_repair.rpt
close [open $repair_report w]
file delete -force {*}[glob -nocomplain $::env(RESULTS_DIR)/5_2_route_repaired*.odb $::env(RESULTS_DIR)/5_2_route_eco_*.odb] \
    $::env(RESULTS_DIR)/5_2_route_edits.tcl
set ::route_repair_kept ""

proc repair_session {script log args} {
    exec env {*}$args $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::env(FLOW_DIR)/$script >& $::env(LOG_DIR)/$log
}

# worst setup (slow) and hold (both corners), TNS and slew and load misses of the last
# lines of one label in the report
proc repair_figures {label} {
    set handle [open $::env(REPORTS_DIR)/5_2_route_repair.rpt]
    set text [read $handle]
    close $handle
    set figures [dict create]
    set misses ""
    set clock_misses 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+slew violations (\d+), capacitance violations (\d+)} $line -> name slews loads] && $name eq $label} {
            set misses [expr {$slews + $loads}]
        }
        if {[regexp {^(\S+)\s+clock misses (\d+)} $line -> name count] && $name eq $label} {
            set clock_misses $count
        }
        if {[regexp {^(\S+)\s+(slow|fast)\s+setup WNS\s+(\S+)\s+TNS\s+(\S+)\s+hold WNS\s+(\S+)\s+TNS\s+(\S+)} $line -> name corner wns tns hold_wns hold_tns]
            && $name eq $label} {
            dict set figures $corner [list $wns $tns $hold_wns]
        }
    }
    if {![dict exists $figures slow] || ![dict exists $figures fast] || $misses eq ""} {
        utl::error FLW 81 "repair after routing: no '$label' slack lines in 5_2_route_repair.rpt"
    }
    lassign [dict get $figures slow] setup tns slow_hold
    set hold [expr {min($slow_hold, [lindex [dict get $figures fast] 2])}]
    return [list $setup $tns $hold [expr {$misses + $clock_misses}]]
}

# the negative setup and hold slacks decide, then the slew and load misses, then TNS
proc repair_better {after before} {
    lassign $after setup_a tns_a hold_a misses_a
    lassign $before setup_b tns_b hold_b misses_b
    set score_a [expr {min($setup_a, 0.0) + min($hold_a, 0.0)}]
    set score_b [expr {min($setup_b, 0.0) + min($hold_b, 0.0)}]
    if {abs($score_a - $score_b) > 0.0005} {
        return [expr {$score_a > $score_b}]
    }
    if {$misses_a != $misses_b} {
        return [expr {$misses_a < $misses_b}]
    }
    return [expr {$tns_a > $tns_b}]
}

# passes, each from the best database so far; ROUTE_REPAIR_INPUT redoes the later
# rounds alone from a database of an earlier run
set input 5_2_route.odb
if {[info exists ::env(ROUTE_REPAIR_INPUT)]} {
    set input $::env(ROUTE_REPAIR_INPUT)
}
set note "kept: the routed database"
for {set pass 1} {$pass <= $::env(ROUTE_REPAIR_PASSES)} {incr pass} {
    set handle [open $repair_report a]
    puts $handle "pass $pass from $input"
    close $handle
    repair_session route_repair_plan.tcl 5_2_route_repair_plan_$pass.log REPAIR_INPUT=$input
    set before [repair_figures before]
    if {[file size $::env(RESULTS_DIR)/5_2_route_edits.tcl] == 0} {
        break
    }
    set output 5_2_route_repaired_$pass.odb
    repair_session route_repair.tcl 5_2_route_repair_make_$pass.log REPAIR_INPUT=$input REPAIR_OUTPUT=$output REPAIR_KIND=repair
    if {![file exists $::env(RESULTS_DIR)/$output]} {
        break
    }
    repair_session route_repair_plan.tcl 5_2_route_repair_after_$pass.log REPAIR_INPUT=$output REPAIR_MEASURE_ONLY=1
    if {![repair_better [repair_figures after] $before]} {
        break
    }
    set input $output
    set ::route_repair_kept $output
    set note "kept: the repaired database of pass $pass"
}

# closure ECO rounds (flow/route_eco.tcl), each from the best database so far
for {set round 1} {$round <= $::env(ROUTE_ECO_ROUNDS)} {incr round} {
    set handle [open $repair_report a]
    puts $handle "eco round $round from $input"
    close $handle
    repair_session route_repair_plan.tcl 5_2_route_eco_plan_$round.log REPAIR_INPUT=$input REPAIR_KIND=eco
    set before [repair_figures before]
    if {[file size $::env(RESULTS_DIR)/5_2_route_edits.tcl] == 0} {
        break
    }
    set output 5_2_route_eco_$round.odb
    repair_session route_repair.tcl 5_2_route_eco_make_$round.log REPAIR_INPUT=$input REPAIR_OUTPUT=$output REPAIR_KIND=eco
    if {![file exists $::env(RESULTS_DIR)/$output]} {
        break
    }
    repair_session route_repair_plan.tcl 5_2_route_eco_after_$round.log REPAIR_INPUT=$output REPAIR_MEASURE_ONLY=1 \
        REPAIR_KIND=eco
    if {![repair_better [repair_figures after] $before]} {
        break
    }
    set input $output
    set ::route_repair_kept $output
    set note "kept: the database of eco round $round"
}

set handle [open $repair_report a]
puts $handle $note
close $handle
puts "repair after routing: $note"
