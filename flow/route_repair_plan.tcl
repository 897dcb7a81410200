# Repair plan after routing, run by flow/route_repair.tcl in a session of its own.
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

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
estimate_parasitics -placement
read_corners $spefs

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_signatures $block]

# the flow's cell restrictions: in reva-route-3 the repair sized 32 scan flip-flops to a
# second drive strength that the scan netlist does not use
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -repair_tns 100
slack_line $report planned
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
