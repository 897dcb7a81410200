# Procedures shared by flow/pre_route.tcl and flow/eco_route.tcl: a standard cell on a
# memory pin's net that lies behind the memory, seen from the pin, moves to just
# outside that pin, and only the moved cells are legalised.

# the side of a memory that a pin box touches
proc pin_edge {inst box} {
    set outline [$inst getBBox]
    set best ""
    foreach {edge distance} [list \
        north [expr {[$outline yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$outline yMin]}] \
        east [expr {[$outline xMax] - [$box xMax]}] \
        west [expr {[$box xMin] - [$outline xMin]}]] {
        if {$best eq "" || $distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

# a cell within the memory's span along the pin edge, on the far side of that edge and
# at most depth (database units) beyond the memory's opposite edge
proc behind {inst edge cell depth} {
    set outline [$inst getBBox]
    lassign [$cell getLocation] x y
    switch $edge {
        north { return [expr {$x >= [$outline xMin] && $x <= [$outline xMax] && $y < [$outline yMax] && $y >= [$outline yMin] - $depth}] }
        south { return [expr {$x >= [$outline xMin] && $x <= [$outline xMax] && $y > [$outline yMin] && $y <= [$outline yMax] + $depth}] }
        east { return [expr {$y >= [$outline yMin] && $y <= [$outline yMax] && $x < [$outline xMax] && $x >= [$outline xMin] - $depth}] }
        west { return [expr {$y >= [$outline yMin] && $y <= [$outline yMax] && $x > [$outline xMin] && $x <= [$outline xMax] + $depth}] }
    }
}

# Moves the standard cells of the given nets that lie behind a memory whose pin the net
# reaches; clock nets and their cells stay. Returns the names of the moved cells.
proc move_to_pin_side {nets depth} {
    set block [ord::get_db_block]
    set clearance [expr {12 * [$block getDbUnitsPerMicron]}]
    set moved [dict create]
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set memory [$iterm getInst]
            if {![[$memory getMaster] isBlock]} continue
            set box [$iterm getBBox]
            set edge [pin_edge $memory $box]
            set outline [$memory getBBox]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock] || [dict exists $moved [$cell getName]]} continue
                if {[$cell getPlacementStatus] ni {PLACED}} continue
                if {![behind $memory $edge $cell $depth]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set master [$cell getMaster]
                switch $edge {
                    north { set y [expr {[$outline yMax] + $clearance}] }
                    south { set y [expr {[$outline yMin] - $clearance - [$master getHeight]}] }
                    east { set x [expr {[$outline xMax] + $clearance}] }
                    west { set x [expr {[$outline xMin] - $clearance - [$master getWidth]}] }
                }
                puts "pin_side: [$cell getName] ([$master getName]) on [$net getName] moves to the $edge pin edge of [$memory getName]"
                $cell setLocation $x $y
                dict set moved [$cell getName] 1
            }
        }
    }
    if {[dict size $moved] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $moved [$inst getName]]} continue
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    return [dict keys $moved]
}

# every signal net of the given cells
proc nets_of {cells} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
