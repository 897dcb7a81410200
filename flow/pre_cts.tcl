# memory clock pins leave the clock nets during tree synthesis
# The tree builder would give the memories a tree of their own, clocked well ahead of
# the registers around them. They join the register tree again after it is built.
set block [ord::get_db_block]
set held [open $::env(RESULTS_DIR)/memory_clocks.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        puts $held [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
close $held
