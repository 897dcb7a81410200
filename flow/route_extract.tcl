# extracted parasitics and slack lines, shared by the repair after routing
# Each corner takes the flow's extraction rules scaled as ROUTE_EXTRACT_SCALE gives it,
# {corner resistance capacitance ...}, measured against the sign-off run's extraction.
proc extract_corners {tag} {
    set files {}
    foreach {corner resistance capacitance} $::env(ROUTE_EXTRACT_SCALE) {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
        set spef $::env(RESULTS_DIR)/5_2_route_${tag}_$corner.spef
        write_spef $spef
        lappend files $corner $spef
    }
    return $files
}

proc read_corners {files} {
    foreach {corner spef} $files {
        read_spef -corner $corner $spef
    }
}

proc slack_line {report label} {
    foreach corner {slow fast} {
        puts $report [format "%-7s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %8.3f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    # the fanout count crashes this OpenSTA (CheckFanouts), so fanout is left to sign-off
    puts $report [format "%-7s slew violations %d, capacitance violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    # the closure ECO's own misses (flow/route_eco.tcl)
    if {[info commands eco_clock_misses] ne ""} {
        puts $report [format "%-7s clock misses %d" $label [eco_clock_misses]]
    }
    flush $report
}
