# worst slack of each data port of the routed block at one corner, as constrained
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

set report [open $out/slack_$name.tsv w]
puts $report "kind\tport\tvalue"
foreach side {max min} {
    foreach port [all_inputs -no_clocks] {
        set slack [worst_slack -from $port -path_delay $side]
        if {$slack ne ""} {
            puts $report "slack_$side\t[get_full_name $port]\t[sta::time_sta_ui $slack]"
        }
    }
    foreach port [all_outputs] {
        set slack [worst_slack -to $port -path_delay $side]
        if {$slack ne ""} {
            puts $report "slack_$side\t[get_full_name $port]\t[sta::time_sta_ui $slack]"
        }
    }
}
close $report
