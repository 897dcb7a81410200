# boundary paths of the routed block at one corner, in the terms of its timing model
set kind $::env(VIEWS_KIND)
set name $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)
foreach library $::env([string toupper $kind]_LIB_FILES) {
    read_liberty $library
}
read_spef $out/unukalhai_$name.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
suppress_message STA 1010

# data ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {[get_full_name $port] in $clock_ports} continue
    if {$direction eq "input"} {
        lappend inputs $port
    } elseif {$direction eq "output"} {
        lappend outputs $port
    }
}

set report [open $out/boundary_$name.tsv w]
puts $report "kind\tport\tclock\tedge\tvalue"

# slack with the constraints as written
proc worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach side {max min} {
    foreach port $inputs {
        set slack [worst_slack -from $port -path_delay $side]
        if {$slack ne ""} {
            puts $report "slack_$side\t[get_full_name $port]\t\t\t[sta::time_sta_ui $slack]"
        }
    }
    foreach port $outputs {
        set slack [worst_slack -to $port -path_delay $side]
        if {$slack ne ""} {
            puts $report "slack_$side\t[get_full_name $port]\t\t\t[sta::time_sta_ui $slack]"
        }
    }
}

# model terms
# The model is written without derating, port delays or port loads, so its terms come
# from the data delay after the port, the capture latency and the check itself. Path
# arrivals are taken as stored, since the path end's own arrival adds the launch edge of
# another clock.
unset_timing_derate
foreach port $inputs {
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

foreach port $outputs {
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
