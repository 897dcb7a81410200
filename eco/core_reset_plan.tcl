# Release 1.1 ECO, plan: the cell edits of eco/core_reset_patch.v on release 1.0's routed
# database, written as results/5_2_route_edits.tcl for the flow's own edit session
# (flow/route_repair.tcl), which legalises the new cells with every other cell held,
# routes the changed nets again and places the fill.
# Run through the flow's make run: ECO_START names release 1.0's 6_final.odb (read only),
# ECO_PATCH the patch logic mapped by yosys (make eco-patch).
package require json
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_core_reset_plan.rpt w]

proc stop {message} {
    puts $::report "ECO PLAN FAIL: $message"
    close $::report
    utl::error FLW 90 "eco plan: $message"
}

# a register's flip-flop, and whether it keeps the inverse
# Synthesis names a flip-flop after its register, and a merged register is the Q or QN net
# of the flip-flop that stands for both.
set flops_by_register [dict create]
foreach inst [$block getInsts] {
    set dollar [string first "\$" [$inst getName]]
    if {$dollar > 0} {
        dict set flops_by_register [string range [$inst getName] 0 [expr {$dollar - 1}]] $inst
    }
}

proc register_flop {name} {
    set block [ord::get_db_block]
    set flop NULL
    if {[dict exists $::flops_by_register $name]} {
        set flop [dict get $::flops_by_register $name]
    }
    if {$flop eq "NULL"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stop "no flip-flop and no net for register $name"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq "NULL"} {
            stop "net $name has no driver"
        }
    }
    if {![string match sg13g2_sdfrbp* [[$flop getMaster] getName]]} {
        stop "register $name is held by [$flop getName], a [[$flop getMaster] getName]"
    }
    set inverted 0
    set q_n [[$flop findITerm Q_N] getNet]
    if {$q_n ne "NULL" && [$q_n getName] eq $name} {
        set inverted 1
    }
    return [list $flop $inverted]
}

# the register's value and its release 1.0 next state, as nets
proc register_q {name} {
    lassign [register_flop $name] flop inverted
    set net [[$flop findITerm [expr {$inverted ? "Q_N" : "Q"}]] getNet]
    if {$net eq "NULL"} {
        stop "register $name has no net on its output"
    }
    return $net
}

proc register_d {name} {
    lassign [register_flop $name] flop inverted
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        stop "register $name has no net on its D pin"
    }
    return [list $net $inverted]
}

# hooks: each port bit of the patch and the register it stands for
# The database keeps the netlist's escaped brackets in names.
proc bit_name {base bit} {
    return "$base\\\[$bit\\\]"
}

set intake u_front.u_intake
set counter u_front.u_round_counter
set hooks [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set hooks eco_intake round_q $bit [list q [bit_name $intake.round_q $bit]]
    dict set hooks eco_intake round_d $bit [list d [bit_name $intake.round_q $bit]]
    dict set hooks eco_round_counter gray_seen $bit [list q $counter.g_sync\\\[$bit\\\].u_sync.q]
    dict set hooks eco_round_counter count_q $bit [list q [bit_name $counter.round_count $bit]]
    dict set hooks eco_round_counter count_d $bit [list d [bit_name $counter.round_count $bit]]
    dict set hooks eco_round_counter next_q $bit [list q [bit_name $counter.next_q $bit]]
    dict set hooks eco_round_counter next_d $bit [list d [bit_name $counter.next_q $bit]]
    dict set hooks eco_round_counter count_new $bit [list new [bit_name $counter.round_count $bit]]
    if {$bit >= 8} {
        dict set hooks eco_intake round_new [expr {$bit - 8}] [list new [bit_name $intake.round_q $bit]]
        dict set hooks eco_round_counter next_new [expr {$bit - 8}] [list new [bit_name $counter.next_q $bit]]
    }
}
dict set hooks eco_intake gray_7_d 0 [list d [bit_name $intake.round_gray 7]]
dict set hooks eco_intake gray_7_new 0 [list new [bit_name $intake.round_gray 7]]
dict set hooks eco_round_counter fresh_q 0 [list q $counter.fresh_q]
dict set hooks eco_round_counter valid_d 0 [list d $counter.round_count_valid]

# round_new[15] also serves round_gray[15] (eco/core_reset_patch.v)
if {[lindex [register_flop [bit_name $intake.round_gray 15]] 0] ne [lindex [register_flop [bit_name $intake.round_q 15]] 0]} {
    stop "round_gray and round_q have flip-flops of their own at bit 15"
}

# patch cells and nets
set handle [open $::env(ECO_PATCH)/patch.json]
set patch [json::json2dict [read $handle]]
close $handle

set edits {}
set cell_count 0
set net_count 0
set inverter_count 0
set touched_flops {}

proc new_cell {master x y} {
    global edits cell_count
    set name eco_core_reset_$cell_count
    incr cell_count
    lappend edits [list new_cell $name $master $x $y R0]
    return $name
}

proc new_net {} {
    global net_count
    set name eco_core_reset_net_$net_count
    incr net_count
    return $name
}

# free row area in tiles of 60 um, fill counted as free
set tile [expr {60 * [$block getDbUnitsPerMicron]}]
set free_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $tile} {
        set width [expr {min($tile, [$box xMax] - $x)}]
        set key [list [expr {$x / $tile}] [expr {[$box yMin] / $tile}]]
        dict incr free_area $key [expr {$width * ([$box yMax] - [$box yMin])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
    if {[dict exists $free_area $key]} {
        dict incr free_area $key [expr {-[$master getWidth] * [$master getHeight]}]
    }
}

# centre of the tile with the most free area within 150 um of a point
proc free_tile {x y} {
    set reach [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best ""
    dict for {key area} $::free_area {
        lassign $key column row
        set centre_x [expr {($column + 0.5) * $::tile}]
        set centre_y [expr {($row + 0.5) * $::tile}]
        if {abs($centre_x - $x) + abs($centre_y - $y) > $reach} continue
        if {$best eq "" || $area > [lindex $best 0]} {
            set best [list $area [expr {round($centre_x)}] [expr {round($centre_y)}]]
        }
    }
    if {$best eq ""} {
        stop "no row within 150 um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    return [lrange $best 1 2]
}

# each module's cells start at a free tile beside the registers it serves; legalisation takes
# them to the nearest free sites
foreach module {eco_intake eco_round_counter} {
    if {![dict exists $patch modules $module]} {
        stop "module $module missing in $::env(ECO_PATCH)/patch.json"
    }
    set body [dict get $patch modules $module]
    set xs {}
    set ys {}
    dict for {port bits} [dict get $hooks $module] {
        dict for {bit hook} $bits {
            lassign [register_flop [lindex $hook 1]] flop
            lassign [$flop getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    # The round counter's registers sit where the cells fill 95% of the area, and its cells spread
    # 330 um from there (runs/eco-reva-1.rst), so each module starts at the emptiest tile nearby.
    lassign [free_tile $x $y] x y
    puts $report "$module: registers' centre ([format %.1f [expr {[tcl::mathop::+ {*}$xs] / 1000.0 / [llength $xs]}]], [format %.1f [expr {[tcl::mathop::+ {*}$ys] / 1000.0 / [llength $ys]}]]) um, cells placed from ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um"

    # bits that the patch's cells read or drive; an input bit that none reads gets no hook
    set used [dict create]
    dict for {cell_name cell} [dict get $body cells] {
        dict for {pin bits} [dict get $cell connections] {
            dict set used [lindex $bits 0] 1
        }
    }

    # net of each bit: existing nets for inputs, new nets for outputs and inside
    set bit_net [dict create]
    set bit_pins [dict create]
    set ports [dict get $body ports]
    dict for {port info} $ports {
        set bits [dict get $info bits]
        if {![dict exists $hooks $module $port]} {
            stop "$module port $port has no hook"
        }
        for {set index 0} {$index < [llength $bits]} {incr index} {
            set bit [lindex $bits $index]
            if {![string is integer $bit]} {
                stop "$module port $port\[$index\] is the constant $bit"
            }
            lassign [dict get $hooks $module $port $index] kind register
            if {$kind ne "new" && ![dict exists $used $bit]} {
                continue
            }
            switch $kind {
                q {
                    dict set bit_net $bit [[register_q $register] getName]
                }
                d {
                    lassign [register_d $register] net inverted
                    if {$inverted} {
                        set name [new_net]
                        set inverter [new_cell sg13g2_inv_1 $x $y]
                        incr inverter_count
                        lappend edits [list net_pins [$net getName] SIGNAL [list [list $inverter A]] {}]
                        dict lappend bit_pins $bit [list $inverter Y]
                        dict set bit_net $bit $name
                    } else {
                        dict set bit_net $bit [$net getName]
                    }
                }
                new {
                    if {[dict exists $bit_net $bit]} {
                        stop "$module output $port\[$index\] is also an input"
                    }
                    lassign [register_flop $register] flop inverted
                    dict set bit_net $bit [new_net]
                    if {$inverted} {
                        set name [new_net]
                        set inverter [new_cell sg13g2_inv_1 $x $y]
                        incr inverter_count
                        dict lappend bit_pins $bit [list $inverter A]
                        lappend edits [list net_pins $name SIGNAL [list [list $inverter Y] [list [$flop getName] D]] {}]
                    } else {
                        dict lappend bit_pins $bit [list [$flop getName] D]
                    }
                    lappend touched_flops [$flop getName]
                }
            }
        }
    }

    # a cell that drives a D pin stands at its flip-flop, so that release 1.0's late next state
    # keeps its route to the pin
    set cell_place [dict create]
    dict for {cell_name cell} [dict get $body cells] {
        dict for {pin bits} [dict get $cell connections] {
            if {[dict get $cell port_directions $pin] ne "output"} continue
            dict for {port info} $ports {
                set index [lsearch -exact [dict get $info bits] [lindex $bits 0]]
                if {$index < 0 || [lindex [dict get $hooks $module $port $index] 0] ne "new"} continue
                lassign [register_flop [lindex [dict get $hooks $module $port $index] 1]] flop
                dict set cell_place $cell_name [$flop getLocation]
            }
        }
    }

    # cells of the patch, at double drive where the kit has it
    # The cells start at one point and legalisation spreads them over about 100 um, where single
    # drive left the round counter's first value 14.6 ns late at the slow corner (runs/eco-reva-1.rst).
    dict for {cell_name cell} [dict get $body cells] {
        set master [dict get $cell type]
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            stop "$module cell $cell_name is a $master, which the kit does not have"
        }
        if {[regexp {^(sg13g2_\w+)_1$} $master -> family] && [[ord::get_db] findMaster ${family}_2] ne "NULL"} {
            set master ${family}_2
        }
        if {[dict exists $cell_place $cell_name]} {
            set inst [new_cell $master {*}[dict get $cell_place $cell_name]]
        } else {
            set inst [new_cell $master $x $y]
        }
        dict for {pin bits} [dict get $cell connections] {
            set bit [lindex $bits 0]
            if {![string is integer $bit]} {
                stop "$module cell $cell_name pin $pin is the constant $bit"
            }
            if {![dict exists $bit_net $bit]} {
                dict set bit_net $bit [new_net]
            }
            dict lappend bit_pins $bit [list $inst $pin]
        }
    }

    dict for {bit pins} $bit_pins {
        lappend edits [list net_pins [dict get $bit_net $bit] SIGNAL $pins {}]
    }
}

set handle [open $::env(RESULTS_DIR)/5_2_route_edits.tcl w]
foreach edit $edits {
    puts $handle $edit
}
close $handle
puts $report "cells added: $cell_count ($inverter_count inverters for flip-flops that keep the inverse)"
puts $report "new nets: $net_count"
puts $report "flip-flops with a new D net: [llength [lsort -unique $touched_flops]]"
foreach name [lsort -unique $touched_flops] {
    puts $report "  $name"
}
puts $report "ECO PLAN PASS"
close $report
puts "eco plan: $cell_count cells, $net_count new nets, [llength [lsort -unique $touched_flops]] flip-flops re-fed"
