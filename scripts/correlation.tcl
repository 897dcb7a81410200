# Estimate against extraction, net by net (make correlation).
# In the routed database with the sign-off run's slow-corner SPEF: the 20 worst setup
# endpoints and the nets of their paths, and the 20 worst slew and capacitance pins.
# In the global-route database: the global-route estimate of every net. Writes
# reports/correlation_nets.txt and reports/correlation_estimate_CORNER.spef;
# scripts/correlation.py adds guide and routed lengths and the SPEF values.
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(REPORTS_DIR)

if {$::env(CORRELATION_STEP) eq "routed"} {
    load_design $::env(CORRELATION_DB) 5_1_grt.sdc
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(CORRELATION_SPEF)
    set block [ord::get_db_block]
    set listing [open $out/correlation_nets.txt w]

    set rank 0
    foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        incr rank
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} continue
            set net [get_nets -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} continue
            set name [get_full_name $net]
            puts $listing [join [list setup $rank $endpoint $slack $name] "\t"]
        }
    }

    # worst slew and capacitance pins, from the tool's own checks
    foreach {kind check} {slew max_slew capacitance max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -verbose -max_count 20 -digits 4
        set text [sta::redirect_string_end]
        set rank 0
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max (slew|capacitance)$} $line]} continue
            if {[regexp {^Pin (\S+) [\^v](?: \(corner \S+\))?$} $line -> pin_name]} {
                incr rank
                set pin [get_pins [string map {\\ ""} $pin_name]]
                set name [get_full_name [get_nets -of_objects $pin]]
            } elseif {[regexp {^(max slew|slew|max capacitance|capacitance)\s+(-?[0-9.]+)$} $line]} {
            } elseif {[regexp {^Slack\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                puts $listing [join [list $kind $rank [string map {\\ ""} $pin_name] $slack $name] "\t"]
            } else {
                error "correlation: unparsed line of the $kind check: $line"
            }
        }
    }
    close $listing
} else {
    load_design 5_1_grt.odb 5_1_grt.sdc
    estimate_parasitics -global_routing -spef_file $out/correlation_estimate.spef
}
