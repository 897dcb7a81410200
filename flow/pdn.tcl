source $::env(FLOW_DIR)/plan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 straps, which are the block pins
# Metal5 straps over the rows cut off the via stacks from TopMetal1 to the rails within
# about 9 um of them (PDN-0178), because Metal5 runs parallel to the rails, so Metal5
# carries supply over the memories only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids: Metal5 across the Metal4 supply pins, up to TopMetal1
proc supply_lattice {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {$name ni {VDD! VSS!}} continue
        set lowest {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                if {$lowest eq "" || [$box xMin] < [lindex $lowest 0]} {
                    set lowest [list [$box xMin] [$box xMax]]
                }
            }
        }
        set first($name) $lowest
    }
    lassign $first(VDD!) power_low power_high
    lassign $first(VSS!) ground_low
    set width [expr {double($power_high - $power_low) / $dbu}]
    set half [expr {double($ground_low - $power_low) / $dbu}]
    return [list [expr {double($power_low) / $dbu}] $width $half]
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $srams} {
        lappend srams [$master getName]
    }
}
foreach sram $srams {
    # upright: straps cross the pins, and every strap pitch lands in both supply bands
    # The last pair ends at least 4 um inside the far edge, which is the pin edge when
    # flipped: on FFT buffer 1 a strap across that edge left reva-route-2 with 10 shorts.
    set height [plan_um [[[ord::get_db] findMaster $sram] getHeight]]
    set pairs [expr {int(floor(($height - 4.0 - 10.0 - 1.84 - 4.0) / 20.0)) + 1}]
    define_pdn_grid -name ${sram}_upright -macro -cells $sram -orient {R0 MX} -grid_over_boundary
    add_pdn_stripe -grid ${sram}_upright -layer Metal5 -width 1.84 -spacing 8.16 -pitch 20.0 -offset 4.0 -starts_with POWER \
        -number_of_straps $pairs
    add_pdn_connect -grid ${sram}_upright -layers {Metal4 Metal5}
    add_pdn_connect -grid ${sram}_upright -layers {Metal5 TopMetal1}

    # rotated: the pins run along Metal5, so every fourth pair of pins gets a strap on top of it,
    # which leaves most of Metal5 for the buses that cross the echo columns
    lassign [supply_lattice $sram] offset width half
    define_pdn_grid -name ${sram}_rotated -macro -cells $sram -orient {R90 R270} -grid_over_boundary
    # the offset locates the centre of the first strap
    add_pdn_stripe -grid ${sram}_rotated -layer Metal5 -width $width -spacing [expr {$half - $width}] \
        -pitch [expr {8 * $half}] -offset [expr {$offset + $width / 2}] -starts_with POWER
    add_pdn_connect -grid ${sram}_rotated -layers {Metal4 Metal5}
    add_pdn_connect -grid ${sram}_rotated -layers {Metal5 TopMetal1}
}
