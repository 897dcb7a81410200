# After fill (POST_FILLCELL_TCL): the repaired database that flow/pre_fill.tcl kept,
# already filled in its own session (flow/route_repair.tcl), replaces this session's
# filled routed database.
if {$::route_repair_kept ne ""} {
    file copy -force $::env(RESULTS_DIR)/$::route_repair_kept $::env(RESULTS_DIR)/5_3_fillcell.odb
    puts "repair after routing: 5_3_fillcell.odb is $::route_repair_kept"
}
