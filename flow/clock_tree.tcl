# clock tree figures at the slow corner: sinks, buffers, insertion delay, skew, slew, fanout
# Run through the flow's make run with RUN_SCRIPT, ODB_FILE naming a database after the tree.
# Fails on a clock net with more than 8 loads, a sink clock slew over its limit, a sink
# fed straight from its port, or a clock with no sinks.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(ODB_FILE)]]
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set max_fanout [expr {[info exists ::env(CLOCK_MAX_FANOUT)] ? $::env(CLOCK_MAX_FANOUT) : 8}]
# slew limit of the standard cells unless given
set max_slew ""
if {[info exists ::env(CLOCK_MAX_SLEW)]} {
    set max_slew $::env(CLOCK_MAX_SLEW)
} else {
    set library [open [lindex $::env(SLOW_LIB_FILES) 0]]
    regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> max_slew
    close $library
}
if {![string is double -strict $max_slew]} {
    error "no clock slew limit"
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_tree_$stage.rpt w]
set failures 0

proc fail {report text} {
    upvar failures failures
    incr failures
    puts $report "FAIL $text"
}

# fanout of every clock net
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $max_fanout} {
        fail $report "net [$net getName] drives $loads loads, limit $max_fanout"
    }
}

puts $report [format "%-9s %6s %8s %7s %7s %7s %7s %9s" clock sinks buffers "min ns" "max ns" "mean ns" "skew ns" "slew ns"]
foreach clock {clk_core clk_ctrl clk_adc} {
    set sinks [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
    foreach macro_pin [get_pins -quiet */u_sram/*CLK] {
        lappend sinks $macro_pin
    }
    set arrivals {}
    set worst_slew 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival] || $arrival > 1.0e20} continue
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} continue
        lappend arrivals $arrival
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            fail $report "$clock sink [get_full_name $pin] is driven straight from a port"
        }
    }
    if {![llength $arrivals]} {
        fail $report "$clock has no sink with a clock arrival"
        continue
    }
    set buffers 0
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_*_$clock*" [$inst getName]] || [string match "clkbuf_*_${clock}_*" [$inst getName]]} {
            incr buffers
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %6d %8d %7.3f %7.3f %7.3f %7.3f %9.3f" $clock [llength $arrivals] $buffers $low $high $mean [expr {$high - $low}] $worst_slew]
    if {$buffers == 0} {
        fail $report "$clock has no tree buffer"
    }
    if {$worst_slew > $max_slew} {
        fail $report "$clock sink slew $worst_slew ns over $max_slew ns"
    }
}
puts $report [expr {$failures ? "CLOCK TREE FAIL ($failures)" : "CLOCK TREE PASS"}]
close $report
if {$failures} {
    exit 1
}
