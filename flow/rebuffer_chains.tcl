# chains of rebuffer cells removed; returns their count
# The resizer's setup repair can string up buffers in series, side by side, each driving
# only the next over a few microns (35 of them, 4.4 ns, on an FFT path of reva-route-4).
# A chain counts from four such cells; repeaters on a long wire drive longer nets and stay.
proc chain_next {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return ""
    }
    set next [lindex $loads 0]
    if {![string match rebuffer* [$next getName]]} {
        return ""
    }
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 20 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return ""
    }
    return $next
}

proc remove_rebuffer_chains {} {
    set heads {}
    set followers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set next [chain_next $inst]
        if {$next ne ""} {
            dict set followers [$next getName] 1
            lappend heads $inst
        }
    }
    set names {}
    foreach inst $heads {
        if {[dict exists $followers [$inst getName]]} continue
        set chain [list [$inst getName]]
        set next [chain_next $inst]
        while {$next ne ""} {
            lappend chain [$next getName]
            set next [chain_next $next]
        }
        if {[llength $chain] >= 4} {
            lappend names {*}$chain
        }
    }
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
