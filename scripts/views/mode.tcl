# the SDC of one mode as the timer reads it on the routed block
# The boundary delays refer to the register nearest the mean clock arrival at every
# corner, so all three corners and their parasitics are loaded before the SDC.
set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)

set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
define_corners {*}[dict keys $corners]
dict for {kind name} $corners {
    foreach library $::env([string toupper $kind]_LIB_FILES) {
        read_liberty -corner $kind $library
    }
    read_spef -corner $kind $out/unukalhai_$name.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/unukalhai_$::env(VIEWS_MODE).sdc
