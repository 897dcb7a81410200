# pins by edge, each name a scalar port or a bus, in revision A's positions
# Samples west, transmit tones north, output tones east, bus, clocks, resets and test south.

set block [ord::get_db_block]

proc port_names {ports} {
    set names {}
    foreach pattern $ports {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern} {
                lappend bits [list 0 $name]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base index] && $base eq $pattern} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} {
            utl::error FLW 20 "no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

set west [port_names {clk_adc rst_adc_n smp_valid smp_ready smp_line smp_data}]
set north [port_names {tx_valid tx_ready tx_req_line tx_req_symbol tx_line tx_symbol tx_tone tx_re tx_im}]
set east [port_names {rx_valid rx_ready rx_line rx_tone rx_re rx_im}]
set south [port_names {clk_core rst_core_n clk_ctrl rst_ctrl_n
    axi_awvalid axi_awready axi_awaddr axi_awprot axi_wvalid axi_wready axi_wdata axi_wstrb
    axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_arprot
    axi_rvalid axi_rready axi_rdata axi_rresp irq test_mode scan_en scan_in scan_out}]

set placed [llength [concat $west $north $east $south]]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 21 "$placed of [llength [$block getBTerms]] ports have an edge"
}

# four tracks between pins: Metal2 on the north and south edges, Metal3 on the others
set x_step 1.92
set y_step 1.68
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
array set window [plan_pin_windows]
lassign $window(north) north_first north_last
lassign $window(south) south_first south_last

proc place_edge {names layer first step fixed horizontal size limit} {
    set position [expr {$step * ceil($first / $step)}]
    foreach name $names {
        if {$position > $limit} {
            utl::error FLW 22 "$name does not fit before $limit um"
        }
        if {$horizontal} {
            place_pin -pin_name $name -layer $layer -location [list $position $fixed] -pin_size $size -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $position] -pin_size $size -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

place_edge $west Metal3 $window(west) $y_step 0.0 0 {1.0 0.28} [expr {0.85 * $die_height}]
place_edge $east Metal3 $window(east) $y_step $die_width 0 {1.0 0.28} [expr {0.85 * $die_height}]
place_edge $north Metal2 $north_first $x_step $die_height 1 {0.28 1.0} $north_last
place_edge $south Metal2 $south_first $x_step 0.0 1 {0.28 1.0} $south_last
