# macro plan, shared by the pin, macro and check steps
# Positions follow the floorplan table of the specification. Rows and columns are
# anchored to the core edges, so revision B only moves what hangs from the north edge.

set ::plan_ring_channel 140.0
# Revision B narrows the ring channel to 100 um, so rows 2 and 3 hang 47 um lower than
# in revision A instead of 87 um and the band between ring row 3 and tap 1 keeps 303 um.
# At the 80 um minimum the channel itself overflowed (runs/revb-grt-3.rst).
if {$::env(FLOW_VARIANT) eq "revb"} {
    set ::plan_ring_channel 100.0
}
set ::plan_ring_gap 160.0
set ::plan_stack_gap 10.0
set ::plan_row_gap 80.0
set ::plan_column_channel 200.0
# global-route cell: 15 tracks of 0.48 um from the die origin
set ::plan_gcell 7.2

proc plan_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 10 "macro $master_name is not loaded"
    }
    return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

proc plan_keepout {} {
    set property [odb::dbDoubleProperty_find [ord::get_db_block] keepout_um]
    if {$property eq "NULL"} {
        utl::error FLW 11 "the floorplan has no keep-out"
    }
    return [$property getValue]
}

# {instance pattern, master, orientation, lower left x, lower left y} in microns
proc plan_macros {} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [plan_um [$core xMin]]
    set y0 [plan_um [$core yMin]]
    set x1 [plan_um [$core xMax]]
    set y1 [plan_um [$core yMax]]
    set keepout [plan_keepout]

    lassign [plan_size RM_IHPSG13_2P_512x32_c2_bm_bist] ring_w ring_h
    lassign [plan_size RM_IHPSG13_1P_256x64_c2_bm_bist] tap_w tap_h
    lassign [plan_size RM_IHPSG13_1P_64x64_c2_bm_bist] fft_w fft_h
    lassign [plan_size RM_IHPSG13_1P_512x64_c2_bm_bist] weight_w weight_h
    lassign [plan_size RM_IHPSG13_1P_512x32_c2_bm_bist] prev_w prev_h

    set plan {}

    # ring rows in the northwest: a facing pair, then a row that faces the intake
    set right [expr {$x0 + $ring_w + $::plan_ring_gap}]
    set row1 [expr {$y1 - $ring_h}]
    set row2 [expr {$row1 - $::plan_ring_channel - $ring_h}]
    set row3 [expr {$row2 - $::plan_stack_gap - $ring_h}]
    foreach {index x y orient} [list 0 $x0 $row1 R0 1 $right $row1 R0 \
                                     2 $x0 $row2 MX 3 $right $row2 MX \
                                     4 $x0 $row3 R0 5 $right $row3 R0] {
        lappend plan [list "u_ring_$index\[./\]" RM_IHPSG13_2P_512x32_c2_bm_bist $orient $x $y]
    }

    # tap 1 alone on the keep-out, pins north towards the intake channel
    lappend plan [list {u_tap_1[./]} RM_IHPSG13_1P_256x64_c2_bm_bist MX $x0 $keepout]

    # south row, pins north, with FFT buffer 1 above buffer 0 across a pin channel
    lappend plan [list {u_tap_0[./]} RM_IHPSG13_1P_256x64_c2_bm_bist MX [expr {$keepout + $::plan_row_gap}] $y0]
    lappend plan [list {u_fftbuf_0[./]} RM_IHPSG13_1P_64x64_c2_bm_bist MX [expr {$x1 - $fft_w}] $y0]
    # its pin edge on a global-route cell boundary, so no cell straddles the edge
    # (reva-route-2 ended with 10 shorts in the one that did)
    set fft1_top [expr {$::plan_gcell * ceil(($y0 + 2 * $fft_h + $::plan_row_gap) / $::plan_gcell)}]
    lappend plan [list {u_fftbuf_1[./]} RM_IHPSG13_1P_64x64_c2_bm_bist MX [expr {$x1 - $fft_w - $::plan_column_channel}] \
        [expr {$fft1_top - $fft_h}]]

    # echo columns in the east, weights hang from the north edge, previous tones below
    # rotated: width and height swap, R270 faces the pins west and R90 east
    # columns 1 and 0 face each other across one channel, column 2 faces the logic to the west
    set column1 [expr {$x1 - $weight_h}]
    set column0 [expr {$column1 - $::plan_column_channel - $weight_h}]
    set column2 [expr {$column0 - $::plan_stack_gap - $weight_h}]
    set weight_y [expr {$y1 - $weight_w}]
    set prev_y [expr {$weight_y - $::plan_stack_gap - $prev_w}]
    foreach {index x orient} [list 1 $column1 R270 0 $column0 R90 2 $column2 R270] {
        lappend plan [list "u_weight_$index\[./\]" RM_IHPSG13_1P_512x64_c2_bm_bist $orient $x $weight_y]
        lappend plan [list "u_prev_$index\[./\]" RM_IHPSG13_1P_512x32_c2_bm_bist $orient $x $prev_y]
    }
    return $plan
}

# pin windows {side first last} along the edge, in microns, from the same anchors
proc plan_pin_windows {} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [plan_um [$core xMin]]
    set y0 [plan_um [$core yMin]]
    set x1 [plan_um [$core xMax]]
    set keepout [plan_keepout]
    lassign [plan_size RM_IHPSG13_2P_512x32_c2_bm_bist] ring_w ring_h
    lassign [plan_size RM_IHPSG13_1P_256x64_c2_bm_bist] tap_w tap_h
    lassign [plan_size RM_IHPSG13_1P_64x64_c2_bm_bist] fft_w fft_h
    lassign [plan_size RM_IHPSG13_1P_512x64_c2_bm_bist] weight_w weight_h
    set margin 20.0

    set west_first [expr {$keepout + $tap_h + $margin}]
    set north_first [expr {$x0 + 2 * $ring_w + $::plan_ring_gap + $margin}]
    set north_last [expr {$x1 - 3 * $weight_h - $::plan_column_channel - $::plan_stack_gap - $margin}]
    set south_first [expr {$keepout + $::plan_row_gap + $tap_w + $margin}]
    set south_last [expr {$x1 - $fft_w - $margin}]
    set east_first [expr {$y0 + 2 * $fft_h + $::plan_row_gap + $margin}]
    return [list west $west_first north [list $north_first $north_last] south [list $south_first $south_last] east $east_first]
}

# gaps under 20 um between macros that stand back to back, as {x0 y0 x1 y1} in microns
# A row in such a gap holds cells whose nets can only leave along it: in reva-grt-5 a
# repair buffer in the 10 um gap between ring rows 2 and 4 stopped the global route.
proc plan_stack_gaps {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
        }
    }
    set gaps {}
    foreach a $macros {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $macros {
            lassign $b bx0 by0 bx1 by1
            if {$by0 > $ay1 && $by0 - $ay1 < 20.0 && min($ax1, $bx1) > max($ax0, $bx0)} {
                lappend gaps [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
            }
            if {$bx0 > $ax1 && $bx0 - $ax1 < 20.0 && min($ay1, $by1) > max($ay0, $by0)} {
                lappend gaps [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
            }
        }
    }
    return $gaps
}

proc block_stack_gaps {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gaps [plan_stack_gaps]
    foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    return [llength $gaps]
}
