# Self-test of the closure ECO's reading of the slew and load report (flow/route_eco.tcl,
# eco_electrical_pins): a report as OpenSTA writes it is read pin by pin, and a damaged
# line or a count that disagrees stops the session's call with FLW 86 or FLW 87.
#   openroad -exit -no_init tests/flow/eco_parser_test.tcl
set ::env(OBJECTS_DIR) [file normalize [expr {[info exists ::env(ECO_TEST_DIR)] ? $::env(ECO_TEST_DIR) : "build/checks/eco_parser"}]]
file mkdir $::env(OBJECTS_DIR)
source [file join [file dirname [info script]] .. .. flow route_eco.tcl]

set good {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_209879_/A1                             2.51    3.12   -0.61 (VIOLATED)
u_front.u_ring_4.a_addr_q[5]$_DFFE_PP_/SCD    2.51    3.05   -0.55 (VIOLATED)

max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
fanout52296/X                           0.30    0.48   -0.18 (VIOLATED)

}
set ::report_text $good
set ::miss_count 3
# stand-ins for the timer: the report's text and the count of misses
proc report_check_types {args} {
    # the caller redirects with '> file'; the stand-in writes the file itself
    set handle [open $::env(OBJECTS_DIR)/eco_electrical.rpt w]
    puts -nonewline $handle $::report_text
    close $handle
}
proc eco_misses {} {
    return $::miss_count
}

set failures 0
proc expect {label script pattern} {
    set status [catch {uplevel #0 $script} result]
    if {[regexp -- $pattern "$status $result"]} {
        puts "PASS $label"
    } else {
        puts "FAIL $label: $status $result"
        incr ::failures
    }
}

expect "a report as written is read pin by pin" {eco_electrical_pins} \
    {^0 _209879_/A1 \{u_front.u_ring_4.a_addr_q\[5\]\$_DFFE_PP_/SCD\} fanout52296/X$}
set ::report_text [string map {"-0.55 (VIOLATED)" "-0.55 (VIOLATED) extra"} $good]
expect "a damaged line stops the reading" {eco_electrical_pins} {^1 .*FLW-0086}
set ::report_text $good
set ::miss_count 4
expect "a count that disagrees stops the reading" {eco_electrical_pins} {^1 .*FLW-0087}
set ::miss_count 3
set ::report_text ""
set ::miss_count 0
expect "an empty report with no misses is read as none" {eco_electrical_pins} {^0 $}
set ::miss_count 2
expect "an empty report with misses counted stops the reading" {eco_electrical_pins} {^1 .*FLW-0087}

if {$failures > 0} {
    puts "eco_parser_test: $failures failed"
    exit 1
}
puts "eco_parser_test: all passed"
