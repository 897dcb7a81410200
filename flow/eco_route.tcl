# Routing ECO after detailed routing (POST_DETAIL_ROUTE_TCL).
#
# flow/pre_route.tcl moves cells that serve a memory pin from within 100 um behind the
# memory. This stage does the same, at any distance, for the nets named in the router's
# final violation report: the moved cells alone are legalised, and every net of a moved
# cell loses its wires and is routed again.
# With no violation left, or no such cell, it changes nothing.
# It fails when a violation report line cannot be read.

set report_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report_file]} {
    utl::error FLW 70 "eco_route: no router violation report $report_file"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets named in the violation report
set violating [dict create]
set markers 0
set handle [open $report_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type:} $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set violating [string map {\\ {}} $name] 1
            } elseif {![regexp {^(inst|obs|iterm|bterm):} $source]} {
                utl::error FLW 71 "eco_route: unread source '$source' in $report_file"
            }
        }
    } elseif {![regexp {^\s*(bbox = |comment:|$)} $line]} {
        utl::error FLW 72 "eco_route: unread line '$line' in $report_file"
    }
}
close $handle
puts "eco_route: $markers violations on [dict size $violating] nets"

source $::env(FLOW_DIR)/pin_side.tcl
set nets {}
dict for {name unused} $violating {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
global_route -start_incremental
# any distance behind the memory
set moved [move_to_pin_side $nets [expr {100000 * $dbu}]]
if {[llength $moved] == 0} {
    global_route -end_incremental
    puts "eco_route: no cell lies behind a memory on a violating net; nothing changed"
    return
}
set rerouted [nets_of $moved]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco_route: [llength $moved] cells moved, [llength $rerouted] nets routed again"
detailed_route {*}$::all_args
