read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# fill, decap and other cells without a signal pin have no place in the netlist
set removed 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scan: $removed cells without a signal pin left out"

write_verilog $::env(SCAN_NETLIST)
