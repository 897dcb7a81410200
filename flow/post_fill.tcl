# After fill (POST_FILLCELL_TCL): the repaired database, already filled in its own session
# (flow/route_repair.tcl), replaces this session's filled routed database when
# flow/pre_fill.tcl measured it better.
if {$::route_repair_kept eq "repaired"} {
    file copy -force $::env(RESULTS_DIR)/5_2_route_repaired.odb $::env(RESULTS_DIR)/5_3_fillcell.odb
    puts "repair after routing: 5_3_fillcell.odb is the repaired database"
}
