# stop on unconstrained endpoints, clockless registers, loops and names that match nothing
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set stream [open $report]
set found [read $stream]
close $stream
if {[string trim $found] ne ""} {
    puts $found
    utl::error FLW 40 "check_setup is not clean, see $report"
}

set unmatched 0
foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
            puts "[file tail $log]: $line"
            incr unmatched
        }
    }
    close $stream
}
if {$unmatched} {
    utl::error FLW 41 "$unmatched constraints match nothing"
}
