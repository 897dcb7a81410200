# function mode of the timing models
# A parent times its own drivers and loads at the block's ports, so the driving cell and
# output load of boundary.sdc are held back while func.sdc is read, and kept in views_held.
# OpenSTA cannot remove a driving cell once set. A load removed later stays in the reduced
# parasitics of the output nets, which func.sdc builds when it measures the clock arrivals,
# and write_timing_model would count it a second time in its tables.
set ::views_held {}
foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} [format {lappend ::views_held [list %s {*}$args]} $command]
}

if {[info exists ::env(CONSTRAINTS_DIR)]} {
    source $::env(CONSTRAINTS_DIR)/func.sdc
} else {
    source constraints/func.sdc
}

foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
}
