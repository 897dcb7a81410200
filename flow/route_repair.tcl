# Repair after detailed routing, on extracted parasitics, planned on the database
# ::repair_input (sourced by flow/pre_fill.tcl).
# The plan comes from a session of its own (flow/route_repair_plan.tcl); here its edits
# are made on the routed database, the new and resized cells are legalised, and the
# changed nets are routed again. reports/5_2_route_repair.rpt has the slack before,
# as planned, and after the new routes are extracted.
source $::env(FLOW_DIR)/route_extract.tcl
set block [ord::get_db_block]
set db [ord::get_db]

close [open $::env(REPORTS_DIR)/5_2_route_repair.rpt w]
exec env REPAIR_INPUT=$::repair_input $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/route_repair_plan.tcl >& $::env(LOG_DIR)/5_2_route_repair_plan_$::repair_pass.log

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
source $::env(FLOW_DIR)/drt_layers.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
puts $report "pass $::repair_pass: [llength $lines] edits, [llength $moved] cells new or resized, $rerouted nets routed again"
close $report
