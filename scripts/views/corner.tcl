# one corner: extraction, parasitics and the timing model
set kind $::env(VIEWS_KIND)
set name $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

read_db $::env(VIEWS_ODB)
foreach library $::env([string toupper $kind]_LIB_FILES) {
    read_liberty $library
}

# extraction, scaled as the repair after routing scales it (flow/route_extract.tcl)
# The typical corner is not in ROUTE_EXTRACT_SCALE and keeps the nominal rules.
set scale [dict create typ {1.0 1.0}]
foreach {corner factor_r factor_c} $::env(ROUTE_EXTRACT_SCALE) {
    dict set scale $corner [list $factor_r $factor_c]
}
if {![dict exists $scale $kind]} {
    error "ROUTE_EXTRACT_SCALE has no $kind corner"
}
lassign [dict get $scale $kind] resistance capacitance
puts "extraction scale $kind: resistance $resistance, capacitance $capacitance"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
write_spef $out/unukalhai_$name.spef
read_spef $out/unukalhai_$name.spef

# function mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

write_timing_model -library_name unukalhai_$name -cell_name unukalhai $out/unukalhai_$name.lib
