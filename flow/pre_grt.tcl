# Before global routing (PRE_GLOBAL_ROUTE_TCL).
# 1. Chains of rebuffer cells go. The tree stage's setup repair strung up to 35 of them
#    in series, each driving only the next (3.5 ns on an FFT sum path of reva-grt-5),
#    and the repair at global route fixes the paths again from their drivers.
# 2. No cell stays in a gap under 20 um between macros that stand back to back: the
#    floorplan blocks them (flow/macros.tcl), and here the blockages are made again
#    for floorplans that predate it, and the cells in them are legalised out.
# 3. flow/grt_layers.tcl: layer range and reductions.
source $::env(FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
set gaps [block_stack_gaps]
detailed_placement
puts "pre_grt: $gaps gaps between macros blocked"

source $::env(FLOW_DIR)/rebuffer_chains.tcl
set removed [remove_rebuffer_chains]
puts "pre_grt: $removed rebuffer cells in chains removed"
source $::env(FLOW_DIR)/grt_layers.tcl
