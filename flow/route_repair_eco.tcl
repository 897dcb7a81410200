# slew and load misses that the repair leaves
# repair_design sizes a net by its estimated route, so a net that the router took far
# round (u_weight_2.din_q[63] in reva-route-5, 3.7 mm of wire for 850 um between its
# pins, 0.66 pF) keeps its miss. Each such net gets a strong buffer at its driver, and
# a tie cell moves beside the pin it ties.
set ::moved_cells [dict create]
set violators $::env(RESULTS_DIR)/5_2_route_plan_violators.txt
report_check_types -max_slew -max_capacitance -violators > $violators
set handle [open $violators]
set lines [split [read $handle] "\n"]
close $handle
set missed [dict create]
set unresolved {}
foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        lappend unresolved "$inst_name/$pin_name"
        continue
    }
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {![dict exists $missed [$net getName]]} {
        dict set missed [$net getName] $pin
    }
}

# each net once, all of them found before the first buffer moves their loads
set buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {net_name pin} $missed {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        lappend unresolved "driver of $net_name"
        continue
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        set target $pin
        if {$target eq $driver} {
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    set target $iterm
                }
            }
        }
        set box [$target getBBox]
        $source setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set ::moved_cells [$source getName] 1
    } else {
        set box [$driver getBBox]
        insert_buffer -buffer_cell $::env(ROUTE_REPAIR_STRONG_BUFFER) -net $net_name \
            -buffer_name eco_buffer_$buffers -net_name eco_net_$buffers \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr buffers
    }
}
puts $report "electrical: [dict size $missed] nets with a slew or load miss, $buffers buffered, [dict size $::moved_cells] tie cells moved, [llength $unresolved] not found"
foreach name $unresolved {
    puts $report "  not found: $name"
}
