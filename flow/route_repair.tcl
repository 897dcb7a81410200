# Repair after detailed routing, second session of three (run by flow/pre_fill.tcl):
# the plan's edits (results/5_2_route_edits.tcl, from flow/route_repair_plan.tcl) are
# made on the routed database REPAIR_INPUT, the new and resized cells are legalised, the
# changed nets are routed again, and the fill is placed. The result is
# REPAIR_OUTPUT, which the fill session takes only if it measures better than the
# database the pass started from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

global_route -start_incremental

# edits of the plan
set moved {}
set touched [dict create]
set handle [open $::env(RESULTS_DIR)/5_2_route_edits.tcl]
set lines [split [string trim [read $handle]] "\n"]
close $handle
foreach line $lines {
    set fields [lassign $line kind name]
    switch $kind {
        new_cell {
            lassign $fields master x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
        }
        moved_cell {
            lassign $fields x y orient
            set inst [$block findInst $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend moved $inst
        }
        new_master {
            set inst [$block findInst $name]
            $inst swapMaster [$db findMaster [lindex $fields 0]]
            lappend moved $inst
        }
        removed_cell {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
        }
        net_pins {
            lassign $fields type pins ports
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                $net setSigType $type
            }
            foreach pin $pins {
                lassign $pin inst_name pin_name
                set iterm [[$block findInst $inst_name] findITerm $pin_name]
                if {[$iterm getNet] ne $net} {
                    if {[$iterm getNet] ne "NULL"} {
                        dict set touched [[$iterm getNet] getName] 1
                        $iterm disconnect
                    }
                    $iterm connect $net
                }
            }
            foreach port $ports {
                set bterm [$block findBTerm $port]
                if {[$bterm getNet] ne $net} {
                    $bterm connect $net
                }
            }
            dict set touched $name 1
        }
        removed_net {
            set net [$block findNet $name]
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched $name
                odb::dbNet_destroy $net
            }
        }
        default {
            utl::error FLW 80 "route_repair: unread edit '$line'"
        }
    }
}

# only new and resized cells move
set movable [dict create]
foreach inst $moved {
    dict set movable [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# every net of a new, resized or moved cell, and every net whose pins changed, is routed again
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_connect
global_route -end_incremental
# Revision B routes every signal and clock net again from its global route: there the
# incremental route after the repair left one violation at the south-west corner of
# previous-spectrum buffer 2 after 40 rounds, and two after a round that routed the 163
# nets around it again (revb-route-2), where the router had reached none from scratch.
# The wires go after the incremental global route, so that only the changed nets get new
# guides (with every wire gone inside it, the global router routed every net again
# without the flow's layer reductions and stopped on congestion, GRT-0232).
# The closure ECO's rounds route only the nets they change.
set reroute_all [expr {$::env(FLOW_VARIANT) eq "revb" && $::env(REPAIR_KIND) eq "repair"}]
if {$reroute_all} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
source $::env(FLOW_DIR)/drt_layers.tcl

# The router stops after 40 rounds, or after 64 like the main route when every net is
# routed again. In revision B's first repair (revb-route-1) one
# violation beside the corner of previous-spectrum buffer 2 stayed from round 32 on, and each
# of the router's later rounds took longer, the last over half an hour on one worker.
set drc_file $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt
set end_iter [expr {$reroute_all ? 64 : 40}]
set route_args [list -output_drc $drc_file -droute_end_iter $end_iter -verbose 1]

# violations in the router's report: a list of {nets {x0 y0 x1 y1}} in database units;
# a line that cannot be read stops the session
proc router_violations {file} {
    if {![file exists $file]} {
        utl::error FLW 82 "route_repair: no router violation report $file"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    set nets {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^violation type:} $line]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets [string map {\\ {}} $name]
                } elseif {![regexp {^(inst|obs|iterm|bterm):} $source]} {
                    utl::error FLW 83 "route_repair: unread source '$source' in $file"
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] {
                lappend box [expr {round($value * $dbu)}]
            }
            lappend found [list $nets $box]
        } elseif {![regexp {^\s*(comment:|$)} $line]} {
            utl::error FLW 84 "route_repair: unread line '$line' in $file"
        }
    }
    close $handle
    return $found
}

# The router can stop in its pin access step with DRT-1231 on a pin of a net that the ECO
# did not touch (run rel20-4, u_fftbuf_1's A_DIN[48] after the tree edits). That net loses
# its wires as well and the route starts again, up to three times.
proc detailed_route_access {route_args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        # the error carries only its code, so the pin comes from this session's log
        set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
            [glob -nocomplain $::env(LOG_DIR)/5_2_route_*.log]]
        set name ""
        if {$message eq "DRT-1231" && [llength $logs] > 0} {
            set handle [open [lindex $logs end]]
            foreach line [split [read $handle] "\n"] {
                regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> name
            }
            close $handle
        }
        if {$attempt > 3 || $name eq ""} {
            error $message
        }
        set name [string map {\\ {}} $name]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "route_repair: no instance for the pin without access point, $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "route_repair: no net on the pin without access point, $name"
        }
        set net [$iterm getNet]
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        puts "route_repair: $name has no access point; [$net getName] is routed again (attempt $attempt)"
        set handle [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
        puts $handle "router: DRT-1231 at $name, [$net getName] routed again"
        close $handle
    }
}

# Violations left after the router's last round: the nets named in each, and the signal
# nets of every cell within 5 um of it, lose their wires and are routed again from their
# global routes, up to three times.
proc route_until_clean {route_args drc_file} {
    set block [ord::get_db_block]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    detailed_route_access $route_args
    for {set round 1} {$round <= 3} {incr round} {
        set violations [router_violations $drc_file]
        if {[llength $violations] == 0} {
            return
        }
        set ripped [dict create]
        foreach violation $violations {
            lassign $violation nets box
            foreach name $nets {
                dict set ripped $name 1
            }
            lassign $box x0 y0 x1 y1
            set x0 [expr {$x0 - $margin}]
            set y0 [expr {$y0 - $margin}]
            set x1 [expr {$x1 + $margin}]
            set y1 [expr {$y1 + $margin}]
            foreach inst [$block getInsts] {
                set bbox [$inst getBBox]
                if {[$bbox xMax] < $x0 || [$bbox xMin] > $x1 || [$bbox yMax] < $y0 || [$bbox yMin] > $y1} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set ripped [$net getName] 1
                    }
                }
            }
        }
        global_route -start_incremental
        set count 0
        foreach name [dict keys $ripped] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr count
        }
        global_route -end_incremental
        puts "route_repair: [llength $violations] router violations left; round $round routes $count nets again"
        set handle [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
        puts $handle "router: [llength $violations] violations left, round $round routes $count nets again"
        close $handle
        detailed_route_access $route_args
    }
}

route_until_clean $route_args $drc_file
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_until_clean $route_args $drc_file
}

set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
puts $report "made: [llength $lines] edits, [llength $moved] cells new or resized, $rerouted nets routed again"
set left [llength [router_violations $drc_file]]
if {$left > 0} {
    # no database: the pass is not kept (flow/pre_fill.tcl)
    puts $report "router: $left violations left; no repaired database written"
    close $report
    utl::warn FLW 85 "route_repair: $left router violations left; $::env(REPAIR_OUTPUT) not written"
} else {
    close $report
    set_propagated_clock [all_clocks]
    filler_placement $::env(FILL_CELLS)
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
}
