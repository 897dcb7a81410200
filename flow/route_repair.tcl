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
source $::env(FLOW_DIR)/drt_layers.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
puts $report "made: [llength $lines] edits, [llength $moved] cells new or resized, $rerouted nets routed again"
close $report

set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
