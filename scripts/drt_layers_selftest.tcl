# Self-test of flow/drt_layers.tcl: one guide on TopMetal1 must stop it with FLW-0061.
# Usage: MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -no_init -exit scripts/drt_layers_selftest.tcl
# (it reads build/reva/results/5_1_grt.odb and writes nothing)
read_db build/reva/results/5_1_grt.odb
set block [ord::get_db_block]
set net [$block findNet clk_core]
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
puts "guides before on clk_core: [llength [$net getGuides]]"
odb::Rect r 100000 100000 107200 107200
set g [odb::dbGuide_create $net $tm1 $tm1 r 0]
puts "injected guide $g"
source flow/drt_layers.tcl
puts "drt_layers self-test: FAIL, the guide on TopMetal1 was not caught"
exit 1
