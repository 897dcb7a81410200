# chains of rebuffer cells, each driving only the next, removed; returns their count
# The resizer's setup repair strings them up on a side path and then fails on it.
proc single_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}

proc remove_rebuffer_chains {} {
    set chained [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set next [single_buffer_load [$output getNet]]
        if {$next ne ""} {
            dict set chained [$inst getName] 1
            dict set chained [$next getName] 1
        }
    }
    set names [dict keys $chained]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
