# boundary paths of the routed block at one corner, in the terms of its timing model
set kind $::env(VIEWS_KIND)
set name $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)
foreach library $::env([string toupper $kind]_LIB_FILES) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

# the block as the model holds it
# The block is timed with ideal ports, as the model is written, and the model is not taken
# at a driver's slew, since it has no input slew axis. The output load held back by views.sdc
# is set again so that the tables are checked at the SDC's load, and the SPEF is read after
# it, since the reduced output nets keep the load they are first built with.
unset_timing_derate
set loads 0
foreach call $::views_held {
    if {[lindex $call 0] eq "set_load"} {
        {*}$call
        incr loads
    }
}
if {!$loads} {
    error "views.sdc held no output load"
}
read_spef $out/unukalhai_$name.spef

set report [open $out/boundary_$name.tsv w]
puts $report "kind\tport\tclock\tedge\tvalue"

# setup and hold terms
# The model is written without derating, port delays or port loads, so its terms come
# from the data delay after the port, the capture latency and the check itself. Path
# arrivals are taken as stored, since the path end's own arrival adds the launch edge of
# another clock.
foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        foreach transition {rise fall} {
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                if {[$path_end is_output_delay] || [$path_end is_unconstrained]} continue
                set edge [$path_end target_clk_edge]
                if {$edge eq "NULL"} continue
                set path [$path_end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [$path_end target_clk_delay]
                if {$side eq "max"} {
                    set value [expr {$data - $latency + [$path_end margin]}]
                } else {
                    set value [expr {$latency - $data + [$path_end margin]}]
                }
                puts $report "${check}_$transition\t[get_full_name $port]\t[get_name [$edge clock]]\t[$edge transition]\t[sta::time_sta_ui $value]"
            }
        }
    }
}

# clock-to-output terms
foreach port [all_outputs] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
        set path [$path_end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
            error "cannot read the path tag '[$path tag]'"
        }
        set launch [expr {$mark eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        set value [expr {[sta::time_sta_ui [$path arrival]] - $launch}]
        puts $report "clock_to_output_[$path_end end_transition]\t[get_full_name $port]\t$clock\t$mark\t$value"
    }
}
close $report
