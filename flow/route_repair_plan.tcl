# Repair plan after routing, run by flow/pre_fill.tcl in a session of its own.
# On a loaded routed database the resizer's first edit crashes in the global router's
# callback (addDirtyNet), and inside an incremental global route its buffering fails on
# the routed nets (RSZ-0074). So this session extracts, drops every signal wire from its
# own copy, repairs against the extracted values, and writes the edits for the routed
# session to make: results/5_2_route_edits.tcl. Its database is REPAIR_INPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
source $::env(FLOW_DIR)/route_extract.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spefs [extract_corners plan]
read_corners $spefs
# the closure ECO (flow/route_eco.tcl) plans on the extracted values with the wires in
# place, against the project's constraints as post_cts.tcl read them
set eco [expr {[info exists ::env(REPAIR_KIND)] && $::env(REPAIR_KIND) eq "eco"}]
if {$eco} {
    source $::env(FLOW_DIR)/route_eco.tcl
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
}
set report [open $::env(REPORTS_DIR)/5_2_route_repair.rpt a]
if {[info exists ::env(REPAIR_MEASURE_ONLY)]} {
    slack_line $report after
    close $report
    exit
}
slack_line $report before

# pins and places of every net
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        dict set signatures [$net getName] [list [$net getSigType] [lsort $pins] [lsort $ports]]
    }
    return $signatures
}

if {!$eco} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # a repaired database of an earlier pass carries its fill
    remove_fillers
    estimate_parasitics -placement
    read_corners $spefs
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures $block]

# nets whose pins changed, and every net of a new or resized cell
proc changed_nets {block masters before} {
    set nets [dict create]
    dict for {name signature} [net_signatures $block] {
        if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && ![dict exists $::moved_cells $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# legalise the new and resized cells as the routed session will (flow/route_repair.tcl),
# every other cell locked: in reva-route-4 the plan's cells, left where the resizer put
# them, were spread by legalisation only after the plan and cost 0.99 ns against it
proc legalise_changed {block masters} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
        if {[dict exists $::moved_cells $name]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# the changed nets on placement estimates at their legal places, every other net on
# its extracted values
proc measure_changed {block masters before spefs} {
    set list $::env(RESULTS_DIR)/5_2_route_plan_changed.txt
    set handle [open $list w]
    puts $handle [join [changed_nets $block $masters $before] "\n"]
    close $handle
    set kept {}
    foreach {corner spef} $spefs {
        set out [file rootname $spef]_kept.spef
        exec python3 $::env(FLOW_DIR)/spef_drop_nets.py $list $spef $out
        lappend kept $corner $out
    }
    estimate_parasitics -placement
    read_corners $kept
}

proc slack_of {corner kind} {
    return [worst_slack -corner $corner [expr {$kind eq "setup" ? "-max" : "-min"}]]
}

# the flow's cell restrictions: in reva-route-3 the repair sized 32 scan flip-flops to a
# second drive strength that the scan netlist does not use
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
set before_setup [slack_of slow setup]
set before_hold [expr {min([slack_of slow hold], [slack_of fast hold])}]
set before_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$eco} {
    set before_misses [expr {$before_misses + [eco_clock_misses]}]
    route_eco $report
}
# a second round on the legalised places planned worse on reva-route-4's routed
# database (-0.427 ns against -0.385 ns, fast hold -0.105 ns against -0.052 ns)
if {!$eco} {
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)

# setup by sizing and pin swaps only: with buffering the plan strung 35 buffers in
# series on an FFT multiplier path of reva-route-4 (rebuffer53788 to rebuffer53824),
# which measured 4.5 ns once routed, and the repaired database came out at -1.201 ns
# against -0.427 ns planned
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -repair_tns 100

source $::env(FLOW_DIR)/route_repair_eco.tcl
legalise_changed $block $masters
measure_changed $block $masters $before $spefs
}
slack_line $report planned

# a plan that is not better than the routed database is not made: its edits file stays empty
set planned_setup [slack_of slow setup]
set planned_hold [expr {min([slack_of slow hold], [slack_of fast hold])}]
set planned_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$eco} {
    set planned_misses [expr {$planned_misses + [eco_clock_misses]}]
}
set gain [expr {min($planned_setup, 0.0) + min($planned_hold, 0.0) - min($before_setup, 0.0) - min($before_hold, 0.0)}]
if {$gain < -0.0005 || ($gain <= 0.0005 && $planned_misses >= $before_misses)} {
    puts $report [format "plan not made: it gains %.3f ns of worst setup and hold slack, slew and load misses %d to %d" \
        $gain $before_misses $planned_misses]
    close $report
    close [open $::env(RESULTS_DIR)/5_2_route_edits.tcl w]
    exit
}
close $report

# edits: new cells, new masters, removed cells, and the pins of every changed net
set edits [open $::env(RESULTS_DIR)/5_2_route_edits.tcl w]
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set kept $name 1
    if {![dict exists $masters $name]} {
        puts $edits [list new_cell $name $master {*}[$inst getLocation] [$inst getOrient]]
    } elseif {[dict get $masters $name] ne $master} {
        puts $edits [list new_master $name $master]
    } elseif {[dict exists $::moved_cells $name]} {
        puts $edits [list moved_cell $name {*}[$inst getLocation] [$inst getOrient]]
    }
}
dict for {name master} $masters {
    if {![dict exists $kept $name]} {
        puts $edits [list removed_cell $name]
    }
}
dict for {name signature} [net_signatures $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
        puts $edits [list net_pins $name {*}$signature]
    }
}
dict for {name signature} $before {
    if {[$block findNet $name] eq "NULL"} {
        puts $edits [list removed_net $name]
    }
}
close $edits
