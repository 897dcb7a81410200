# The repair's plan re-estimated every net of a cell that it sized from placement, and
# those estimates came out 0.26 to 0.48 ns short of the routes (reva-route-5,
# reva-route-6). This plan keeps the wires: a swap of master leaves a net's extracted
# values in place, and only the nets of new clock buffers go unextracted.

source [file join [file dirname [info script]] clock_arrival.tcl]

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

# Inputs of the clock tree over the slew limit: make clock-tree judges every pin of the
# tree at the typical corner against 0.150 ns, and on revision A's final database of
# run rel20-3 found 56 inputs of leaf buffers and of this ECO's own clock buffers over
# it (worst 0.393 ns), where register and memory clock pins were at most 0.128 ns. The
# tree is walked as the check walks it, from each clock port through buffers, inverters
# and clock gates; every input on a tree net counts except the register and memory
# clock pins, which eco_clock_slew judges. At the slow corner, which this session
# reads, the tree pins of run rel20-4's first tree with a typical slew over 0.13 ns
# were 1.16 to 1.25 times slower than at the typical corner, so the clock limit of the
# slow corner serves for them too.
proc eco_sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc eco_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    set tree {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set name [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^sg13g2_(buf|inv|s?lgcp)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $tree
}

# {net {pin ...}} of the tree's inputs over the limit, register and memory clock pins left out
proc eco_tree_over {limit} {
    set over [dict create]
    foreach net [eco_tree_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {![regexp {^sg13g2_(buf|inv|s?lgcp)} [$master getName]] && [$iterm isClocked]} continue
            set pin [eco_sta_pin $iterm]
            if {[get_property $pin slew_max] > $limit} {
                dict lappend over [$net getName] $pin
            }
        }
    }
    return $over
}

proc eco_tree_misses {} {
    set count 0
    dict for {net pins} [eco_tree_over $::env(ROUTE_ECO_CLOCK_SLEW)] {
        incr count [llength $pins]
    }
    return $count
}

# the driver of a tree net with an input over the limit takes the smallest larger size
# of its family that brings every input of the net under the limit, or else the size
# that leaves the worst of them lowest; a swap of master, made before any edit through odb
proc eco_tree_sizing {report limit} {
    set sized 0
    set worst_before 0.0
    dict for {net_name pins} [eco_tree_over $limit] {
        set net [[ord::get_db_block] findNet $net_name]
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set inst [sta::find_instance [[$driver getInst] getName]]
        set original [get_property $inst ref_name]
        set slews {}
        foreach pin $pins {
            lappend slews [get_property $pin slew_max]
        }
        set before [tcl::mathfunc::max {*}$slews]
        set worst_before [expr {max($worst_before, $before)}]
        set sizes [eco_larger $original]
        if {[llength $sizes] == 0} continue
        set best $original
        set best_worst $before
        foreach size $sizes {
            replace_cell $inst $size
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [eco_sta_pin $iterm]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst < $best_worst - 0.001} {
                set best $size
                set best_worst $worst
            }
            if {$worst <= $limit} break
        }
        replace_cell $inst $best
        if {$best eq $original} continue
        puts $report [format "eco: clock net %s, %d inputs up to %.3f ns: driver %s %s to %s, worst input %.3f ns" \
            $net_name [llength $pins] $before [get_full_name $inst] $original $best $best_worst]
        incr sized
    }
    puts $report [format "eco: %d tree drivers sized for inputs over %.3f ns (worst %.3f ns before)" $sized $limit $worst_before]
    return $sized
}

# tree inputs that sizing left over the limit, moved to a buffer of their own halfway
# from the net's driver to their centre; the list is taken before any edit through odb
proc eco_tree_split {report over} {
    set block [ord::get_db_block]
    set made 0
    dict for {net_name pins} $over {
        set net [$block findNet $net_name]
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            puts $report "eco: clock net $net_name has no driver, left"
            continue
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^sg13g2_buf_} [$master getName]]} {
            set master [[ord::get_db] findMaster sg13g2_buf_8]
        }
        set xs {}
        set ys {}
        set iterms {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne $net} continue
            lappend iterms $iterm
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $iterms] == 0} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        # halfway from the driver to their centre, so that the new input sits on the
        # nearer half of the wire and the far half has a driver of its own
        lassign [eco_pin_location $driver] dx dy
        set x [expr {($x + $dx) / 2}]
        set y [expr {($y + $dy) / 2}]
        set inst [odb::dbInst_create $block $master [eco_unique inst eco_tree_buffer]]
        set branch [odb::dbNet_create $block [eco_unique net eco_tree_net]]
        $branch setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set ::moved_cells [$inst getName] 1
        puts $report [format "eco: %s drives %d of %d tree inputs of %s from (%.1f, %.1f) um" [$inst getName] \
            [llength $iterms] $loads $net_name [eco_um [lindex [$inst getLocation] 0]] [eco_um [lindex [$inst getLocation] 1]]]
        incr made
    }
    puts $report "eco: $made tree buffers added for inputs that sizing left over the limit"
    return $made
}

# registers on port paths clocked further from their clock's mean than the limit less the
# margin, at one corner: {instance clock_pin clock offset limit}
proc eco_port_over {corner margin} {
    set registers [clock_arrival::port_registers]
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
    set tree [expr {$::env(ROUTE_ECO_TREE) ne "0" ? [eco_tree_misses] : 0}]
    return [expr {$slews + $tree + [llength [eco_port_over slow 0.0]]}]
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
        # beside the pin: at a memory, the instance's origin is its far corner, and in
        # revb-route-2 delay cells legalised there drove memory data pins with 1.0 to
        # 1.9 ns of slew (limit 0.6 ns)
        set location [eco_pin_location $iterm]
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
            # two cells in series, the longest first: in rel20-5 revision B's second round
            # moved a port register to a nearer clock net, and its scan successor's SCD pin
            # needed 0.43 ns, more than one sg13g2_dlygate4sd3_1 gives at the fast corner
            set done [eco_hold_chain $block $pin $iterm $net $location $margin $setup_floor]
        }
        if {$done eq ""} {
            puts $report [format "eco: %s hold %.3f ns, no delay cell lifts it within setup, left" [get_full_name $pin] $before]
            continue
        }
        if {[llength $done] > 1} {
            # a chain: its description and its two cells
            lassign $done done first delay
            dict set ::moved_cells [$first getName] 1
            set names "[$first getName] [$delay getName]"
        } else {
            set names [$delay getName]
        }
        dict set ::moved_cells [$delay getName] 1
        puts $report [format "eco: %s hold %.3f to %.3f ns by %s %s" [get_full_name $pin] $before \
            [get_property $pin slack_min] $names $done]
        incr fixed
    }
    puts $report [format "eco: %d of %d endpoints under %.3f ns of hold given a delay cell" $fixed $missed $margin]
    return $fixed
}

# two delay cells in series before a pin, sg13g2_dlygate4sd3_1 first and the second as
# short as lifts the hold slack to the margin within the setup floor; the net is left as it
# was when none does. Returns "" or {masters first_cell second_cell}.
proc eco_hold_chain {block pin iterm net location margin setup_floor} {
    foreach second {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        set first [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] [eco_unique inst eco_hold_buffer]]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $second] [eco_unique inst eco_hold_buffer]]
        set middle [odb::dbNet_create $block [eco_unique net eco_hold_net]]
        set branch [odb::dbNet_create $block [eco_unique net eco_hold_net]]
        [$first findITerm A] connect $net
        [$first findITerm X] connect $middle
        [$delay findITerm A] connect $middle
        [$delay findITerm X] connect $branch
        $iterm disconnect
        $iterm connect $branch
        foreach cell [list $first $delay] {
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
        }
        if {[get_property $pin slack_min] >= $margin && [get_property $pin slack_max] >= $setup_floor} {
            return [list "sg13g2_dlygate4sd3_1 $second" $first $delay]
        }
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $delay
        odb::dbInst_destroy $first
        odb::dbNet_destroy $branch
        odb::dbNet_destroy $middle
    }
    return ""
}

# the centre of a pin's shapes, as an instance location
proc eco_pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the pins that the slew and load checks report, read from report_check_types
proc eco_electrical_pins {} {
    set file $::env(OBJECTS_DIR)/eco_electrical.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        } elseif {[string match "*VIOLATED*" $line]} {
            utl::error FLW 86 "closure ECO: unread line of the slew and load report: $line"
        }
    }
    if {[llength $pins] != [eco_misses]} {
        utl::error FLW 87 "closure ECO: [llength $pins] pins read from the slew and load report, [eco_misses] misses counted"
    }
    return $pins
}

# slew and load: the driver of each net with a miss takes the smallest larger size of its
# own family that clears the most misses, without a new hold miss below the floor.
# In revb-route-2 a sg13g2_buf_1 of the placement repair drove 0.48 pF round ring stack 4
# (3.04 ns of slew), and the repaired database kept 10 slew and 3 load misses.
proc eco_electrical {report hold_floor} {
    set ::eco_unsized {}
    set ::eco_driver_pins [dict create]
    set drivers [dict create]
    foreach name [eco_electrical_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::error FLW 88 "closure ECO: pin $name of the slew and load report not found"
        }
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                dict set drivers [get_full_name [$other instance]] [$other instance]
                dict set ::eco_driver_pins [get_full_name [$other instance]] [get_full_name $other] 1
            }
        }
    }
    set sized 0
    dict for {name inst} $drivers {
        set original [get_property $inst ref_name]
        set before [eco_misses]
        set best ""
        set best_misses $before
        foreach size [eco_larger $original] {
            replace_cell $inst $size
            set misses [eco_misses]
            if {$misses < $best_misses && [eco_hold] >= $hold_floor} {
                set best $size
                set best_misses $misses
            }
        }
        replace_cell $inst [expr {$best eq "" ? $original : $best}]
        if {$best eq ""} {
            puts $report "eco: slew or load miss on the net of $name ($original), no larger size clears one"
            lappend ::eco_unsized {*}[dict keys [dict get $::eco_driver_pins $name]]
            continue
        }
        puts $report [format "eco: %s %s to %s, slew and load misses %d to %d" $name $original $best $before $best_misses]
        incr sized
    }
    puts $report [format "eco: %d drivers sized for slew and load, %d misses left" $sized [eco_misses]]
    return $sized
}

# a gate that the sizing could not enlarge and that still drives a slow edge on a path under
# the margin gets the buffer below as well. In rel20-2 (revision A) the worst path after the
# closure ECO, b_re[0] to multiplicand[17], spent 1.242 ns in an sg13g2_a221oi_1 that drove
# 73 fF into a wire of 560 um with 1.476 ns of slew, below the slew limit, and the family
# has no larger size.
proc eco_weak_drivers {report margin slew} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set found [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set master [get_property $inst ref_name]
            if {[regexp {^(sg13g2_(s?df|dl)|RM_)} $master]} break
            set name [get_full_name $pin]
            if {[dict exists $found $name] || [llength [eco_larger $master]] > 0} continue
            set edge [get_property $pin slew_max]
            if {$edge <= $slew} continue
            dict set found $name 1
            if {[lsearch -exact $::eco_unsized $name] < 0} {
                lappend ::eco_unsized $name
            }
            puts $report [format "eco: %s (%s) drives a %.3f ns edge on a path under %.3f ns and has no larger size" \
                $name $master $edge $margin]
        }
    }
    puts $report "eco: [dict size $found] gates without a larger size to be buffered"
    return [dict size $found]
}

# a buffer beside the driver takes every load of a net whose miss no size cleared: a
# flip-flop has no larger scan twin in the flow, and a memory output none at all
# (revb-route-2: u_fftbuf_1.din_q[49] drove its memory pin with 0.62 ns of slew against
# 0.6, and tap 0's A_DOUT[62] carried 0.07 pF against 0.06). Made after every path walk,
# since it goes through odb.
proc eco_electrical_buffers {report} {
    set block [ord::get_db_block]
    set made 0
    foreach name $::eco_unsized {
        foreach pin [get_pins $name] {
            set iterm [sta::sta_to_db_pin $pin]
            set db_net [$iterm getNet]
            if {[$db_net getSigType] ne "SIGNAL"} continue
            set loads {}
            foreach other [$db_net getITerms] {
                if {$other ne $iterm} {
                    lappend loads $other
                }
            }
            if {[llength $loads] == 0 || [llength [$db_net getBTerms]] > 0} continue
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [eco_unique inst eco_load_buffer]]
            set branch [odb::dbNet_create $block [eco_unique net eco_load_net]]
            [$buffer findITerm A] connect $db_net
            [$buffer findITerm X] connect $branch
            foreach load $loads {
                $load disconnect
                $load connect $branch
            }
            lassign [eco_pin_location $iterm] x y
            $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            dict set ::moved_cells [$buffer getName] 1
            puts $report [format "eco: %s drives the %d loads of %s from (%.1f, %.1f) um" [$buffer getName] \
                [llength $loads] [$db_net getName] [eco_um $x] [eco_um $y]]
            incr made
        }
    }
    return $made
}

# worst setup slack of the paths that a register launches
proc eco_launch_slack {inst} {
    set worst 1e9
    foreach port {Q Q_N} {
        set pin [get_pins -quiet [get_full_name $inst]/$port]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && [string is double $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# useful skew: registers still under the setup margin after sizing, whose own launches
# have room, grouped by the clock net that reaches them: {net {registers}}.
# Port registers stay where the port budgets put them: those on any port path (591 on
# revision B, as many as sign-off lists) and those that the scan and reset ports reach.
# In revb-route-2 the split step's sign reached u_fft.split_im across the band under the
# previous-spectrum row at -0.289 ns, and split_im launched nothing under 5.7 ns.
proc eco_skew_candidates {report margin} {
    set ports [dict merge [clock_arrival::port_registers] [clock_arrival::port_path_registers]]
    set groups [dict create]
    set count 0
    # the ends are read before any other query: a pin's slack updates the search, which
    # frees the path ends (this OpenSTA then stopped in getProperty)
    set ends {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [get_property $end endpoint] [get_property $end slack]]
    }
    foreach end $ends {
        lassign $end pin slack
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {![regexp {^sg13g2_s?df} [get_property $inst ref_name]]} continue
        set name [get_full_name $inst]
        if {[dict exists $ports $name]} continue
        set need [expr {$margin - $slack}]
        set room [expr {[eco_launch_slack $inst] - $margin}]
        if {$room < $need} {
            puts $report [format "eco: %s needs %.3f ns of later clock, its launches have %.3f, left" $name $need $room]
            continue
        }
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} continue
        set net [get_nets -quiet -of_objects $clock_pin]
        if {$net eq ""} continue
        dict lappend groups [get_full_name $net] $inst
        incr count
    }
    puts $report [format "eco: %d registers under %.3f ns of setup can take a later clock, on %d clock nets" \
        $count $margin [dict size $groups]]
    return $groups
}

proc eco_group_slack {insts} {
    set setup 1e9
    set launch 1e9
    foreach inst $insts {
        foreach port {D} {
            set slack [get_property [get_pins [get_full_name $inst]/$port] slack_max]
            set setup [expr {min($setup, $slack)}]
        }
        set launch [expr {min($launch, [eco_launch_slack $inst])}]
    }
    return [list $setup $launch]
}

# the cells of a chain in series from a clock net, at (x, y) in database units, driving the
# registers' clock pins: {cells nets}
proc eco_skew_chain {chain net insts x y} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    set upstream $net
    foreach master $chain {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_unique inst eco_skew_buffer]]
        set branch [odb::dbNet_create $block [eco_unique net eco_skew_net]]
        $branch setSigType CLOCK
        [$inst findITerm A] connect $upstream
        [$inst findITerm X] connect $branch
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
        lappend nets $branch
        set upstream $branch
    }
    foreach inst $insts {
        set iterm [sta::sta_to_db_pin [get_pins [get_full_name $inst]/CLK]]
        $iterm disconnect
        $iterm connect $upstream
    }
    return [list $cells $nets]
}

# a chain of delay cells and a buffer like the net's driver, beside the registers, takes
# them off their clock net: the shortest chain whose planned setup clears the margin with
# 0.05 ns for the new wires, which the plan leaves unextracted, and whose launches keep
# the margin
proc eco_useful_skew {report groups margin} {
    set made 0
    dict for {net_name insts} $groups {
        set net [sta::sta_to_db_net [get_nets $net_name]]
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
            puts $report "eco: clock net $net_name has no tree buffer driving it, left"
            continue
        }
        if {[llength $insts] > 8} {
            puts $report "eco: clock net $net_name has [llength $insts] registers to move, over the fanout limit, left"
            continue
        }
        set buffer [[[$driver getInst] getMaster] getName]
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [[sta::sta_to_db_inst $inst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
        set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
        lassign [eco_group_slack $insts] setup_before launch_before
        set chosen ""
        set chosen_setup $setup_before
        foreach chain [list [list $buffer] [list sg13g2_dlygate4sd1_1 $buffer] [list sg13g2_dlygate4sd2_1 $buffer]] {
            lassign [eco_skew_chain $chain $net $insts $x $y] made_cells made_nets
            lassign [eco_group_slack $insts] setup launch
            set good [expr {$launch >= $margin && $setup > $chosen_setup + 0.01}]
            if {$good} {
                set chosen $chain
                set chosen_setup $setup
            }
            # undone, and made again once chosen
            foreach inst $insts {
                set iterm [sta::sta_to_db_pin [get_pins [get_full_name $inst]/CLK]]
                $iterm disconnect
                $iterm connect $net
            }
            foreach inst $made_cells {
                odb::dbInst_destroy $inst
            }
            foreach branch $made_nets {
                odb::dbNet_destroy $branch
            }
            if {$good && $setup >= $margin + 0.05} break
        }
        if {$chosen eq ""} {
            puts $report [format "eco: no chain on %s raises its registers' setup from %.3f ns within their launches" $net_name $setup_before]
            continue
        }
        set names {}
        foreach inst [lindex [eco_skew_chain $chosen $net $insts $x $y] 0] {
            dict set ::moved_cells [$inst getName] 1
            lappend names [$inst getName]
        }
        lassign [eco_group_slack $insts] setup launch
        puts $report [format "eco: %d registers of %s clocked later through %s (%s) at (%.1f, %.1f) um, setup %.3f to %.3f ns, launches %.3f to %.3f ns" \
            [llength $insts] $net_name [join $names " "] [join $chosen " "] [eco_um $x] [eco_um $y] \
            $setup_before $setup $launch_before $launch]
        incr made
    }
    puts $report "eco: $made clock nets given useful skew"
    return $made
}

# the nets that the edits made take placement estimates, every other net keeps its
# extracted values (flow/route_repair_plan.tcl). Unannotated, the plan read them as wires
# of no length. A net that only gained or lost a pin keeps its extracted values: on
# revision B, placement estimates of such clock nets came out up to 0.4 ns short of
# their routes, round a ring stack, so the new pins there still read no wire, and the
# next round measures them.
proc eco_reestimate {report} {
    set changed {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![dict exists $::before $name]} {
            lappend changed $name
        }
    }
    if {[llength $changed] == 0} {
        return
    }
    estimate_parasitics -placement
    read_corners $::spefs
    puts $report [format "eco: %d new nets on placement estimates, worst setup %.3f ns, hold %.3f ns" \
        [llength $changed] [worst_slack -corner slow -max] [eco_hold]]
}

proc route_eco {report} {
    set ::moved_cells [dict create]
    set hold_floor [expr {min([eco_hold], $::env(ROUTE_REPAIR_HOLD_MARGIN))}]
    # sizing first: after the clock edits, which go through odb, this OpenSTA crashed
    # on the first path it walked (an edge table out of range)
    eco_setup $report $::env(ROUTE_ECO_SETUP_MARGIN) $hold_floor
    eco_electrical $report $hold_floor
    eco_weak_drivers $report $::env(ROUTE_ECO_SETUP_MARGIN) $::env(ROUTE_ECO_WEAK_SLEW)
    if {$::env(ROUTE_ECO_TREE) ne "0"} {
        eco_tree_sizing $report $::env(ROUTE_ECO_CLOCK_SLEW)
    }
    # registers that the sizing leaves under the margin, found before the clock edits
    set skew_groups [eco_skew_candidates $report $::env(ROUTE_ECO_SETUP_MARGIN)]
    # the clock edits below move captures by up to 0.3 ns, and the useful skew's
    # longest chain (sg13g2_dlygate4sd2_1 and a buffer) by about 0.5 ns at the slow corner
    set hold_pins [eco_hold_candidates [expr {$::env(ROUTE_REPAIR_HOLD_MARGIN) + 0.6}]]
    set tree_over [expr {$::env(ROUTE_ECO_TREE) eq "1" ? [eco_tree_over $::env(ROUTE_ECO_CLOCK_SLEW)] : {}}]
    eco_port_skew $report slow $::env(ROUTE_ECO_PORT_MARGIN)
    eco_clock_slew $report $::env(ROUTE_ECO_CLOCK_SLEW)
    eco_tree_split $report $tree_over
    eco_electrical_buffers $report
    eco_useful_skew $report $skew_groups $::env(ROUTE_ECO_SETUP_MARGIN)
    eco_reestimate $report
    eco_hold_fix $report $hold_pins $::env(ROUTE_REPAIR_HOLD_MARGIN) \
        [expr {min([worst_slack -corner slow -max], $::env(ROUTE_ECO_SETUP_MARGIN))}]
    flush $report
}
