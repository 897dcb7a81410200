# timing by clock and the worst paths by unit
# Run through the flow's make run with RUN_SCRIPT, ODB_FILE naming the database of a stage.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname [file tail $::env(ODB_FILE)]]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/timing_by_unit_$stage.rpt w]
proc worst {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

foreach corner $::env(CORNERS) {
    foreach clock {clk_core clk_ctrl clk_adc} {
        set failing [find_timing_paths -path_group $clock -corner $corner -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set wns [worst [find_timing_paths -path_group $clock -corner $corner -path_delay max]]
        set hold [worst [find_timing_paths -path_group $clock -corner $corner -path_delay min]]
        puts $report [format "%-4s %-8s setup WNS %7.3f ns  TNS %9.3f ns  failing %5d  hold WNS %7.3f ns" \
            $corner $clock $wns $tns [llength $failing] $hold]
    }
}

# the worst ten endpoints of each unit at the slow corner
set units [dict create]
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    regexp {^(u_\w+)\.(u_\w+)?} $endpoint -> unit block
    set key [expr {[info exists unit] ? "$unit.$block" : "top"}]
    unset -nocomplain unit block
    if {[dict exists $units $key] && [llength [dict get $units $key]] >= 10} continue
    dict lappend units $key [format "%8.3f  %s -> %s" [get_property $path slack] $startpoint $endpoint]
}
dict for {unit lines} $units {
    puts $report "\n$unit"
    foreach line $lines {
        puts $report $line
    }
}
close $report

# boundary paths by port group at the slow corner, with the distance from each pin
# to the register behind it
set report [open $::env(REPORTS_DIR)/timing_boundary_$stage.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts $report [format "%-12s %-6s %5s %9s %9s  %s" group side ports "WNS ns" "far um" "worst port"]
foreach group {smp_ tx_ rx_ axi_ irq scan_} {
    foreach side {in out} {
        set ports [get_ports -quiet "$group*" -filter "direction == ${side}put"]
        set worst ""
        set worst_port ""
        set far 0.0
        foreach port $ports {
            set name [get_full_name $port]
            if {[regexp {^clk_} $name]} continue
            if {$side eq "in"} {
                set paths [find_timing_paths -from $port -corner slow -path_delay max]
            } else {
                set paths [find_timing_paths -to $port -corner slow -path_delay max]
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_port $name
                }
                set register [expr {$side eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
                regsub {/[^/]+$} [get_full_name $register] {} inst_name
                set inst [$block findInst $inst_name]
                set bterm [$block findBTerm $name]
                if {$inst eq "NULL" || $bterm eq "NULL"} continue
                set pin_box [[lindex [$bterm getBPins] 0] getBBox]
                set location [$inst getLocation]
                set distance [expr {(abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])) / double($dbu)}]
                set far [expr {max($far, $distance)}]
            }
        }
        if {[llength $ports] == 0} continue
        puts $report [format "%-12s %-6s %5d %9s %9.0f  %s" $group $side [llength $ports] \
            [expr {$worst eq "" ? "unconstrained" : [format %.3f $worst]}] $far $worst_port]
    }
}
close $report
