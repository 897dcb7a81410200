# Release 1.1 ECO, plan: the cell edits of eco/core_reset_patch.v on release 1.0's routed
# database, with the new cells on legal sites, written as results/5_2_route_edits.tcl for the
# flow's own edit session (flow/route_repair.tcl), which legalises the new cells with every
# other cell held (they stay where they are), routes the changed nets again and places the fill.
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

# the flip-flop's other output, which holds the register's inverse, and its net or NULL
proc register_qn {name} {
    lassign [register_flop $name] flop inverted
    set pin [expr {$inverted ? "Q" : "Q_N"}]
    return [list $flop $pin [[$flop findITerm $pin] getNet]]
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
    dict set hooks eco_round_counter count_qn $bit [list qn [bit_name $counter.round_count $bit]]
    dict set hooks eco_round_counter count_d $bit [list d [bit_name $counter.round_count $bit]]
    dict set hooks eco_round_counter next_qn $bit [list qn [bit_name $counter.next_q $bit]]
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
set buffer_count 0
set touched_flops {}
set fanout_limit 8
set weak_limit 4

# new cells: master, and centre in database units once placed
set cell_master [dict create]
set cell_centre [dict create]

proc new_cell {master} {
    global edits cell_count cell_master
    set name eco_core_reset_$cell_count
    incr cell_count
    lappend edits [list new_cell $name]
    dict set cell_master $name $master
    return $name
}

proc new_net {} {
    global net_count
    set name eco_core_reset_net_$net_count
    incr net_count
    return $name
}

# centre of a cell of the start database, or of a new cell once placed
proc pin_centre {inst_name} {
    if {[dict exists $::cell_centre $inst_name]} {
        return [dict get $::cell_centre $inst_name]
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# whether a pin is a cell's input: the patch's cells by their ports, the start database's by
# their masters
proc pin_is_input {inst_name pin_name} {
    if {[dict exists $::patch_pin_input $inst_name/$pin_name]} {
        return [dict get $::patch_pin_input $inst_name/$pin_name]
    }
    set master [[ord::get_db] findMaster [dict get $::cell_master $inst_name]]
    set mterm [$master findMTerm $pin_name]
    return [expr {[$mterm getIoType] eq "INPUT"}]
}

# flip-flops' D pins that a new net takes from their release 1.0 net
set refed_pins [dict create]
set patch_pin_input [dict create]
set fixed [dict create]
set net_pins [dict create]
set net_of [dict create]
set net_new [dict create]
set dbu [$block getDbUnitsPerMicron]

foreach module {eco_intake eco_round_counter} {
    if {![dict exists $patch modules $module]} {
        stop "module $module missing in $::env(ECO_PATCH)/patch.json"
    }
    set body [dict get $patch modules $module]

    # registers' centre, where the module's cells start before they are spread
    set xs {}
    set ys {}
    dict for {port bits} [dict get $hooks $module] {
        dict for {bit hook} $bits {
            lassign [register_flop [lindex $hook 1]] flop
            lassign [pin_centre [$flop getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]

    # bits that the patch's cells read or drive; an input bit that none reads gets no hook
    set used [dict create]
    dict for {cell_name cell} [dict get $body cells] {
        dict for {pin bits} [dict get $cell connections] {
            dict set used [lindex $bits 0] 1
        }
    }

    # net of each bit: existing nets for inputs, new nets for outputs and inside; the pins
    # that the edits put on it, and whether the net is new
    set bit_net [dict create]
    set bit_pins [dict create]
    set bit_new [dict create]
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
                qn {
                    lassign [register_qn $register] flop pin net
                    if {$net eq "NULL"} {
                        dict set bit_net $bit [new_net]
                        dict set bit_new $bit 1
                        dict lappend bit_pins $bit [list [$flop getName] $pin]
                        dict set patch_pin_input [$flop getName]/$pin 0
                    } else {
                        dict set bit_net $bit [$net getName]
                    }
                }
                d {
                    lassign [register_d $register] net inverted
                    if {$inverted} {
                        set name [new_net]
                        set inverter [new_cell sg13g2_inv_1]
                        incr inverter_count
                        lappend edits [list net_pins [$net getName] SIGNAL [list [list $inverter A]] {}]
                        dict lappend bit_pins $bit [list $inverter Y]
                        dict set bit_net $bit $name
                        dict set bit_new $bit 1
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
                    dict set bit_new $bit 1
                    if {$inverted} {
                        set name [new_net]
                        set inverter [new_cell sg13g2_inv_1]
                        incr inverter_count
                        dict lappend bit_pins $bit [list $inverter A]
                        lappend edits [list net_pins $name SIGNAL [list [list $inverter Y] [list [$flop getName] D]] {}]
                    } else {
                        dict lappend bit_pins $bit [list [$flop getName] D]
                        dict set patch_pin_input [$flop getName]/D 1
                    }
                    dict set refed_pins [$flop getName]/D 1
                    lappend touched_flops [$flop getName]
                }
            }
        }
    }

    # cells of the patch, at the drive that the mapping gives: with the same plan, double drive
    # took more room and missed by more (eco-revb-3, -1.729 ns, against eco-revb-2, -1.656 ns)
    dict for {cell_name cell} [dict get $body cells] {
        set master [dict get $cell type]
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            stop "$module cell $cell_name is a $master, which the kit does not have"
        }
        set inst [new_cell $master]
        dict for {pin bits} [dict get $cell connections] {
            set bit [lindex $bits 0]
            if {![string is integer $bit]} {
                stop "$module cell $cell_name pin $pin is the constant $bit"
            }
            if {![dict exists $bit_net $bit]} {
                dict set bit_net $bit [new_net]
                dict set bit_new $bit 1
            }
            dict lappend bit_pins $bit [list $inst $pin]
            dict set patch_pin_input $inst/$pin [expr {[dict get $cell port_directions $pin] eq "input"}]
        }
    }

    # a cell that drives a D pin stands at its flip-flop, so that release 1.0's late next state
    # keeps its route to the pin
    dict for {bit pins} $bit_pins {
        set flop_pin [lsearch -inline -glob -all $pins {* D}]
        foreach pin $pins {
            lassign $pin inst_name pin_name
            if {[dict exists $cell_master $inst_name] && ![pin_is_input $inst_name $pin_name]} {
                foreach target $flop_pin {
                    set target_inst [lindex $target 0]
                    if {![dict exists $cell_master $target_inst] && [dict exists $refed_pins $target_inst/D]} {
                        dict set cell_centre $inst_name [pin_centre $target_inst]
                        dict set fixed $inst_name 1
                    }
                }
            }
        }
    }

    # fanout: no net drives more than the kit's limit of eight inputs. A new net over it keeps
    # some inputs and passes the others through buffers, those of fixed cells first; a net of
    # the start database over it stops the plan.
    dict for {bit pins} $bit_pins {
        set loads {}
        foreach pin $pins {
            if {[pin_is_input {*}$pin]} {
                lappend loads $pin
            }
        }
        set count [llength $loads]
        set net_name [dict get $bit_net $bit]
        if {![dict exists $bit_new $bit]} {
            foreach iterm [[$block findNet $net_name] getITerms] {
                if {[$iterm isInputSignal] && ![dict exists $refed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                    incr count
                }
            }
            if {$count > $fanout_limit} {
                stop "$module: release 1.0's net $net_name would drive $count inputs"
            }
            continue
        }
        # a gate that the kit has in one strength only (XOR, XNOR, OAI, NAND3 and NAND4) drives
        # a buffer where it has four inputs or more: in eco-revb-2 such gates took up to 1.25 ns
        # each on the first value's chain (rising output slews over 1 ns)
        set weak 0
        foreach pin $pins {
            lassign $pin inst_name pin_name
            if {[dict exists $cell_master $inst_name] && ![pin_is_input $inst_name $pin_name] &&
                [regexp {^(sg13g2_\w+)_\d+$} [dict get $cell_master $inst_name] -> family] &&
                [[ord::get_db] findMaster ${family}_2] eq "NULL" && [string match sg13g2_* $family] &&
                ![string match sg13g2_buf* $family] && ![string match sg13g2_inv* $family]} {
                set weak 1
            }
        }
        if {$weak && $count >= $weak_limit} {
            set buffers [expr {($count + $fanout_limit - 1) / $fanout_limit}]
            set direct 0
        } elseif {$count > $fanout_limit} {
            set buffers [expr {($count - $fanout_limit + $fanout_limit - 2) / ($fanout_limit - 1)}]
            set direct [expr {$fanout_limit - $buffers}]
        } else {
            continue
        }
        set far {}
        set near {}
        foreach pin $loads {
            if {[dict exists $fixed [lindex $pin 0]] || ![dict exists $cell_master [lindex $pin 0]]} {
                lappend far $pin
            } else {
                lappend near $pin
            }
        }
        set ordered [concat [lsort -index 0 $near] [lsort -index 0 $far]]
        set kept [lrange $ordered 0 [expr {$direct - 1}]]
        set rest [lrange $ordered $direct end]
        set others {}
        foreach pin $pins {
            if {$pin ni $loads} {
                lappend others $pin
            }
        }
        dict set bit_pins $bit [concat $others $kept]
        set per_buffer [expr {([llength $rest] + $buffers - 1) / $buffers}]
        for {set group 0} {$group < $buffers} {incr group} {
            set members [lrange $rest [expr {$group * $per_buffer}] [expr {($group + 1) * $per_buffer - 1}]]
            set buffer [new_cell sg13g2_buf_2]
            incr buffer_count
            dict set patch_pin_input $buffer/A 1
            dict set patch_pin_input $buffer/X 0
            dict lappend bit_pins $bit [list $buffer A]
            set split_bit "split$buffer"
            dict set bit_net $split_bit [new_net]
            dict set bit_new $split_bit 1
            dict set bit_pins $split_bit [concat [list [list $buffer X]] $members]
        }
        puts $report "$module: $net_name drives $count inputs[expr {$weak ? " from a gate of one strength" : ""}], $direct kept and [llength $rest] through $buffers buffers"
    }

    # the module's nets, named apart from the other module's, and where its free cells start
    dict for {bit pins} $bit_pins {
        dict set net_pins "$module:$bit" $pins
        dict set net_of "$module:$bit" [dict get $bit_net $bit]
        if {[dict exists $bit_new $bit]} {
            dict set net_new "$module:$bit" 1
        }
        foreach pin $pins {
            set inst_name [lindex $pin 0]
            if {[dict exists $cell_master $inst_name] && ![dict exists $fixed $inst_name] && ![dict exists $cell_centre $inst_name]} {
                dict set cell_centre $inst_name [list $centre_x $centre_y]
            }
        }
    }
    puts $report [format "%s: registers' centre (%.1f, %.1f) um" $module [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
}

# Each free cell goes to the mean of the centres of the nets it is on, each net's centre taken
# over its other pins, with release 1.0's pins where it is an existing net, until the cells stop
# moving. The cells are then legalised here: those at D pins first, then the free cells one at a
# time in three batches of falling chain length (gates on the longest chain through the cell, the
# first value's being the longest), each placed again after its predecessors have legal sites.
# Legalised in batches of 89 cells, revision B's cells landed 48 to 88 um from their places at
# the median (eco-revb-2), and one at a time the longest chains' 30 um (eco-revb-4).
set dbu [$block getDbUnitsPerMicron]
set cell_nets [dict create]
set cell_fanin [dict create]
set cell_fanout [dict create]
dict for {key pins} $net_pins {
    set driver ""
    set loads {}
    foreach pin $pins {
        set inst_name [lindex $pin 0]
        if {[dict exists $cell_master $inst_name]} {
            dict lappend cell_nets $inst_name $key
        }
        if {[pin_is_input {*}$pin]} {
            lappend loads $inst_name
        } else {
            set driver $inst_name
        }
    }
    if {$driver ne "" && [dict exists $cell_master $driver]} {
        foreach load $loads {
            if {[dict exists $cell_master $load]} {
                dict lappend cell_fanout $driver $load
                dict lappend cell_fanin $load $driver
            }
        }
    }
}

# gates on the longest chain through each cell
proc chain {cell direction} {
    global chain_memo
    if {[dict exists $chain_memo $direction $cell]} {
        return [dict get $chain_memo $direction $cell]
    }
    set longest 0
    set next [expr {$direction eq "in" ? $::cell_fanin : $::cell_fanout}]
    if {[dict exists $next $cell]} {
        foreach other [dict get $next $cell] {
            set longest [expr {max($longest, [chain $other $direction])}]
        }
    }
    dict set chain_memo $direction $cell [expr {$longest + 1}]
    return [expr {$longest + 1}]
}
set chain_memo [dict create]
set ranked {}
dict for {name master} $cell_master {
    if {![dict exists $fixed $name]} {
        lappend ranked [list [expr {[chain $name in] + [chain $name out] - 1}] $name]
    }
}
set ranked [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]]
set batches [list [dict keys $fixed]]
set size [expr {([llength $ranked] + 2) / 3}]
for {set first 0} {$first < [llength $ranked]} {incr first $size} {
    lappend batches [lmap entry [lrange $ranked $first [expr {$first + $size - 1}]] {lindex $entry 1}]
}

# free cells placed, every other pin held
proc solve {free} {
    global net_pins net_of net_new cell_centre cell_nets refed_pins block
    set anchor [dict create]
    dict for {key pins} $net_pins {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set members {}
        if {![dict exists $net_new $key]} {
            foreach iterm [[$block findNet [dict get $net_of $key]] getITerms] {
                if {![dict exists $refed_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                    lappend members [[$iterm getInst] getName]
                }
            }
        }
        foreach pin $pins {
            if {![dict exists $free [lindex $pin 0]]} {
                lappend members [lindex $pin 0]
            }
        }
        foreach member $members {
            lassign [pin_centre $member] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        dict set anchor $key [list $sum_x $sum_y $count]
    }
    for {set pass 0} {$pass < 200} {incr pass} {
        set largest 0.0
        dict for {inst_name dummy} $free {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0
            foreach key [dict get $cell_nets $inst_name] {
                lassign [dict get $anchor $key] net_x net_y members
                foreach pin [dict get $net_pins $key] {
                    set other [lindex $pin 0]
                    if {$other ne $inst_name && [dict exists $free $other]} {
                        lassign [dict get $cell_centre $other] x y
                        set net_x [expr {$net_x + $x}]
                        set net_y [expr {$net_y + $y}]
                        incr members
                    }
                }
                if {$members == 0} continue
                set sum_x [expr {$sum_x + $net_x / $members}]
                set sum_y [expr {$sum_y + $net_y / $members}]
                incr weight
            }
            if {$weight == 0} continue
            lassign [dict get $cell_centre $inst_name] old_x old_y
            set new_x [expr {$sum_x / $weight}]
            set new_y [expr {$sum_y / $weight}]
            set largest [expr {max($largest, abs($new_x - $old_x) + abs($new_y - $old_y))}]
            dict set cell_centre $inst_name [list $new_x $new_y]
        }
        if {$largest < 0.01 * [$block getDbUnitsPerMicron]} break
    }
    return [expr {$pass + 1}]
}

# legalisation on this session's copy of the database, which the plan does not write
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set cell_place [dict create]
set free [dict create]
foreach batch [lrange $batches 1 end] {
    foreach name $batch {
        dict set free $name 1
    }
}
set number 0
foreach batch $batches {
    # the free cells one at a time, from the registers that start their chains, each placed
    # again after its predecessors have legal sites
    if {$number >= 1} {
        set steps [lmap entry [lsort -integer -index 0 [lmap name $batch {list [chain $name in] $name}]] {list [lindex $entry 1]}]
    } else {
        set steps [list $batch]
    }
    set shift {}
    set passes 0
    foreach step $steps {
        incr passes [solve $free]
        foreach name $step {
            dict unset free $name
            set master [[ord::get_db] findMaster [dict get $cell_master $name]]
            lassign [dict get $cell_centre $name] x y
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        foreach name $step {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            lassign [dict get $cell_centre $name] x y
            lappend shift [expr {(abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)) / $dbu}]
            dict set cell_centre $name $centre
            dict set cell_place $name [concat [$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus LOCKED
        }
    }
    set shift [lsort -real $shift]
    set chains [lmap name $batch {expr {[dict exists $fixed $name] ? 0 : [chain $name in] + [chain $name out] - 1}}]
    puts $report [format "batch %d: %d cells (chains of %d to %d gates) in %d steps, %d passes, moved by legalisation %.1f um at the median, %.1f um at most" \
        $number [llength $batch] [tcl::mathfunc::min {*}$chains] [tcl::mathfunc::max {*}$chains] [llength $steps] $passes \
        [lindex $shift [expr {[llength $shift] / 2}]] [lindex $shift end]]
    incr number
}

dict for {key pins} $net_pins {
    lappend edits [list net_pins [dict get $net_of $key] SIGNAL $pins {}]
}

# each new cell's edit at its legal place
set placed {}
foreach edit $edits {
    if {[lindex $edit 0] eq "new_cell"} {
        set name [lindex $edit 1]
        if {![dict exists $cell_place $name]} {
            stop "new cell $name has no place"
        }
        set edit [concat [list new_cell $name [dict get $cell_master $name]] [dict get $cell_place $name]]
    }
    lappend placed $edit
}

set handle [open $::env(RESULTS_DIR)/5_2_route_edits.tcl w]
foreach edit $placed {
    puts $handle $edit
}
close $handle
puts $report "cells added: $cell_count ($inverter_count inverters for flip-flops that keep the inverse, $buffer_count buffers for fanout)"
puts $report "new nets: $net_count"
puts $report "flip-flops with a new D net: [llength [lsort -unique $touched_flops]]"
foreach name [lsort -unique $touched_flops] {
    puts $report "  $name"
}
puts $report "ECO PLAN PASS"
close $report
puts "eco plan: $cell_count cells, $net_count new nets, [llength [lsort -unique $touched_flops]] flip-flops re-fed"
