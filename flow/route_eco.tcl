# The repair's plan re-estimated every net of a cell that it sized from placement, and
# those estimates came out 0.26 to 0.48 ns short of the routes (reva-route-5,
# reva-route-6). This plan keeps the wires: a swap of master leaves a net's extracted
# values in place, and only the nets of new clock buffers go unextracted.

proc eco_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_dont_use {name} {
    foreach pattern $::env(ROUTE_REPAIR_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# larger drives of a cell's own family, smallest first: sg13g2_buf_1 -> buf_2 buf_4 ...
proc eco_larger {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\\d+)\$" $name -> other] || $other <= $drive || [eco_dont_use $name]} continue
        lappend sizes [list $other $name]
    }
    return [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

proc eco_unique {kind stem} {
    set block [ord::get_db_block]
    for {set i 0} {1} {incr i} {
        set name ${stem}_$i
        if {$kind eq "inst" && [$block findInst $name] eq "NULL"} {
            return $name
        }
        if {$kind eq "net" && [$block findNet $name] eq "NULL"} {
            return $name
        }
    }
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_pin_port {pin} {
    return [lindex [split [get_full_name $pin] /] end]
}

# register and macro clock pins over the slew limit, moved to a buffer of their own at
# their centre: in signoff-reva-6 leaf buffers legalised above tap 0 and tap 1 clocked
# registers below them round the memory, 27 pins over 150 ps at the typical corner
proc eco_clock_slew {report limit} {
    set over [dict create]
    set nets [dict create]
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        set worst [expr {max($worst, $slew)}]
        set net [get_nets -of_objects $pin]
        dict lappend over [get_full_name $net] $pin
        dict set nets [get_full_name $net] $net
    }
    set made 0
    dict for {net_name pins} $over {
        set net [dict get $nets $net_name]
        set driver [eco_driver [sta::sta_to_db_net $net]]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
            puts $report "eco: clock net $net_name has no tree buffer driving it, left"
            continue
        }
        set xs {}
        set ys {}
        foreach pin $pins {
            set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set master [[$driver getInst] getMaster]
        set block [ord::get_db_block]
        set inst [odb::dbInst_create $block $master [eco_unique inst eco_clock_buffer]]
        set branch [odb::dbNet_create $block [eco_unique net eco_clock_net]]
        $branch setSigType CLOCK
        [$inst findITerm A] connect [sta::sta_to_db_net $net]
        [$inst findITerm X] connect $branch
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            $iterm disconnect
            $iterm connect $branch
        }
        set name [$inst getName]
        $inst setLocation [expr {([lindex $xs 0] + [lindex $xs end] - [$master getWidth]) / 2}] \
            [expr {([lindex $ys 0] + [lindex $ys end] - [$master getHeight]) / 2}]
        $inst setPlacementStatus PLACED
        dict set ::moved_cells $name 1
        puts $report [format "eco: %s drives %d clock pins of %s from (%.1f, %.1f) um" $name [llength $pins] \
            $net_name [eco_um [lindex [$inst getLocation] 0]] [eco_um [lindex [$inst getLocation] 1]]]
        incr made
    }
    puts $report [format "eco: %d clock nets with pins over %.3f ns (worst %.3f ns), %d buffers added" \
        [dict size $over] $limit $worst $made]
    return $made
}

# registers at the ports: those that an input port reaches at a data or scan-data pin,
# or that reach an output port, through buffers and inverters only (the scan enable and
# the resets reach every register)
proc eco_port_registers {} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_s?df} $master]} {
                    if {$input && [[$iterm getMTerm] getName] ni {D SCD}} continue
                    dict set registers [string map {\\[ [ \\] ]} [$inst getName]] 1
                } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    set next [$inst findITerm [expr {$input ? ([$inst findITerm X] ne "NULL" ? "X" : "Y") : "A"}]]
                    if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# registers on port paths clocked further from their clock's mean than the limit less the
# margin, at one corner: {instance clock_pin clock offset limit}
proc eco_port_over {corner margin} {
    set registers [eco_port_registers]
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set limit [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e9}]
            }
        }
        if {[llength $times] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            if {![dict exists $corners $corner] || ![dict exists $registers $name]} continue
            set offset [expr {[dict get $corners $corner] * 1e9 - $mean}]
            if {abs($offset) > $limit - $margin} {
                lappend found [list $name $pin $clock $offset $limit]
            }
        }
    }
    return $found
}

proc eco_clock_misses {} {
    set slews 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::env(ROUTE_ECO_CLOCK_SLEW)} {
            incr slews
        }
    }
    return [expr {$slews + [llength [eco_port_over slow 0.0]]}]
}

# a late register on a port path moves to the net above its leaf, where that has room
# under the fanout limit of 8 (signoff-reva-6: u_ring_2.b_din_q[4], the head of scan
# chain 5, 0.542 ns after the mean of clk_core against 0.5)
proc eco_port_skew {report corner margin} {
    set moved 0
    foreach found [eco_port_over $corner 0.2] {
        puts $report [format "eco: port register %s offset %.3f ns from the mean of %s" [lindex $found 0] [lindex $found 3] [lindex $found 2]]
    }
    foreach found [eco_port_over $corner $margin] {
        lassign $found name pin clock offset limit
        if {$offset < 0} {
            puts $report [format "eco: %s clocked %.3f ns before the mean of %s, left" $name [expr {-$offset}] $clock]
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [eco_driver [sta::sta_to_db_net $net]]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            puts $report "eco: $name has no tree buffer above it, left"
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getITerms]] + [llength [$upper getBTerms]] > 8} {
            puts $report "eco: [$upper getName] above $name has no room, left"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $upper
        puts $report [format "eco: %s clocked %.3f ns after the mean of %s (limit %.3f) moves from %s to %s" \
            $name $offset $clock $limit [get_full_name $net] [$upper getName]]
        incr moved
    }
    return $moved
}

# setup by sizing on the extracted parasitics
proc eco_setup_sum {pins margin} {
    set sum 0.0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $margin} {
            set sum [expr {$sum + $slack - $margin}]
        }
    }
    return $sum
}

proc eco_hold {} {
    return [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
}

proc eco_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# data path cells of each path under the margin, from the endpoint back to the launching
# register; paths are walked before any change, since a swap leaves them stale
proc eco_path_cells {margin} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set pins {}
    set cells {}
    foreach end $ends {
        lappend pins [get_property $end endpoint]
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            if {[regexp {^(sg13g2_(s?df|dl)|RM_)} [get_property $inst ref_name]]} break
            lappend cells $inst
        }
    }
    return [list $pins $cells]
}

# A cell takes the larger size of its own family that most raises the sum of the slack
# under the margin, without a new hold, slew or load miss. In signoff-reva-6 the worst
# path ran through fanout45821, a sg13g2_buf_1 driving 101 fF over 240 um.
proc eco_setup {report margin hold_floor} {
    set sized 0
    for {set round 1} {$round <= 3} {incr round} {
        lassign [eco_path_cells $margin] pins cells
        puts $report [format "eco: sizing round %d, %d endpoints under %.3f ns at the slow corner" $round [llength $pins] $margin]
        if {[llength $pins] == 0} break
        set sum [eco_setup_sum $pins $margin]
        set misses [eco_misses]
        set tried [dict create]
        set changed 0
        foreach inst $cells {
            set name [get_full_name $inst]
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set original [get_property $inst ref_name]
            set best ""
            set best_sum $sum
            foreach size [eco_larger $original] {
                replace_cell $inst $size
                set trial [eco_setup_sum $pins $margin]
                if {$trial > $best_sum + 0.0005 && [eco_hold] >= $hold_floor} {
                    set best $size
                    set best_sum $trial
                }
            }
            replace_cell $inst [expr {$best eq "" ? $original : $best}]
            if {$best eq ""} continue
            if {[eco_misses] > $misses} {
                replace_cell $inst $original
                continue
            }
            puts $report [format "eco: %s %s to %s, endpoints' sum %.3f to %.3f ns" $name $original $best $sum $best_sum]
            set sum $best_sum
            incr changed
        }
        incr sized $changed
        if {$changed == 0} break
    }
    puts $report [format "eco: %d cells sized, worst setup %.3f ns at the slow corner" $sized [worst_slack -corner slow -max]]
    return $sized
}

# endpoints with hold slack under the given window, listed before any edit through odb
proc eco_hold_candidates {window} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
        set pin [get_property $end endpoint]
        if {![$pin is_top_level_port]} {
            lappend pins $pin
        }
    }
    return $pins
}

# hold: a delay cell ahead of each candidate now under the margin, the shortest that
# lifts it without taking setup below the floor.
# In reva-route-7 the first round's tree buffers clocked the trainer's product
# registers 0.26 ns later at the fast corner, and the scan path product_q[14] to
# product_q[55] measured -0.034 ns.
proc eco_hold_fix {report pins margin setup_floor} {
    set block [ord::get_db_block]
    set fixed 0
    set missed 0
    foreach pin $pins {
        set before [get_property $pin slack_min]
        if {$before >= $margin} continue
        incr missed
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set location [[$iterm getInst] getLocation]
        set done ""
        foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_unique inst eco_hold_buffer]]
            set branch [odb::dbNet_create $block [eco_unique net eco_hold_net]]
            [$delay findITerm A] connect $net
            [$delay findITerm X] connect $branch
            $iterm disconnect
            $iterm connect $branch
            $delay setLocation {*}$location
            $delay setPlacementStatus PLACED
            if {[get_property $pin slack_min] >= $margin && [get_property $pin slack_max] >= $setup_floor} {
                set done $master
                break
            }
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $branch
        }
        if {$done eq ""} {
            puts $report [format "eco: %s hold %.3f ns, no delay cell lifts it within setup, left" [get_full_name $pin] $before]
            continue
        }
        dict set ::moved_cells [$delay getName] 1
        puts $report [format "eco: %s hold %.3f to %.3f ns by %s %s" [get_full_name $pin] $before \
            [get_property $pin slack_min] [$delay getName] $done]
        incr fixed
    }
    puts $report [format "eco: %d of %d endpoints under %.3f ns of hold given a delay cell" $fixed $missed $margin]
    return $fixed
}

proc route_eco {report} {
    set ::moved_cells [dict create]
    set hold_floor [expr {min([eco_hold], $::env(ROUTE_REPAIR_HOLD_MARGIN))}]
    # sizing first: after the clock edits, which go through odb, this OpenSTA crashed
    # on the first path it walked (an edge table out of range)
    eco_setup $report $::env(ROUTE_ECO_SETUP_MARGIN) $hold_floor
    # the clock edits below move captures by up to 0.3 ns
    set hold_pins [eco_hold_candidates [expr {$::env(ROUTE_REPAIR_HOLD_MARGIN) + 0.3}]]
    eco_port_skew $report slow $::env(ROUTE_ECO_PORT_MARGIN)
    eco_clock_slew $report $::env(ROUTE_ECO_CLOCK_SLEW)
    eco_hold_fix $report $hold_pins $::env(ROUTE_REPAIR_HOLD_MARGIN) \
        [expr {min([worst_slack -corner slow -max], $::env(ROUTE_ECO_SETUP_MARGIN))}]
    flush $report
}
