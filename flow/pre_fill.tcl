# Before fill (PRE_FILLCELL_TCL): the repair on extracted parasitics, in a session
# of its own, since a second detailed route after resizing in the router's session
# crashes in pin access. The repaired database is kept as 5_2_route_repaired.odb.
set ::repair_pass 1
set ::repair_input 5_2_route.odb
source $::env(FLOW_DIR)/route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

# slack of the repaired database, extracted in a fresh session as sign-off reads it
exec env REPAIR_INPUT=5_2_route_repaired.odb REPAIR_MEASURE_ONLY=1 $::env(OPENROAD_EXE) -exit -no_init \
    -threads $::env(NUM_CORES) $::env(FLOW_DIR)/route_repair_plan.tcl >& $::env(LOG_DIR)/5_2_route_repair_after.log
