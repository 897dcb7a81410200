# memory clock pins onto the register tree
# Each pin joins the leaf net of a register of its own wrapper on the same clock net
# before the tree, so it is clocked with the registers that feed it. Only a leaf net
# with room under the fanout limit of 8 is taken.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set block [ord::get_db_block]
set held [open $::env(RESULTS_DIR)/memory_clocks.txt]
foreach line [split [string trim [read $held]] "\n"] {
    lassign $line inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    regsub {(\.g_\w+)?\.u_sram$} $inst_name {} wrapper
    set leaf ""
    set best ""
    set origin [[$inst findITerm $pin_name] getBBox]
    foreach candidate [$block getInsts] {
        if {[string first "$wrapper." [$candidate getName]] != 0} continue
        set clock [$candidate findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[clock_source [$clock getNet]] ne $root_name} continue
        if {[llength [[$clock getNet] getITerms]] > 8} continue
        set location [$candidate getLocation]
        set distance [expr {abs([lindex $location 0] - [$origin xMin]) + abs([lindex $location 1] - [$origin yMin])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf [$clock getNet]
        }
    }
    if {$leaf eq ""} {
        utl::error FLW 60 "no register of $wrapper is clocked from $root_name"
    }
    [$inst findITerm $pin_name] connect $leaf
}
close $held

# constraints again, now with the tree's latencies for the port budgets
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
