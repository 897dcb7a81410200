# After detailed routing (POST_DETAIL_ROUTE_TCL): the memory-pin ECO. The stage's
# database, 5_2_route.odb, is the router's own; the repair follows before fill.
source $::env(FLOW_DIR)/eco_route.tcl
