# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

proc boundary_ports {pattern direction} {
    return [get_ports -filter "direction == $direction" $pattern]
}

# samples
set adc [at_mean_arrival clk_adc]
set sample_in [boundary_ports smp_* input]
set sample_out [boundary_ports smp_* output]
set_input_delay {*}$adc -max 12.7 $sample_in
set_input_delay {*}$adc -min 0.0 $sample_in
set_output_delay {*}$adc -max 12.7 $sample_out
set_output_delay {*}$adc -min 0.0 $sample_out

# transmit tones
set core [at_mean_arrival clk_core]
set transmit_in [boundary_ports tx_* input]
set transmit_out [boundary_ports tx_* output]
set_input_delay {*}$core -max 3.4 $transmit_in
set_input_delay {*}$core -min 0.0 $transmit_in
set_output_delay {*}$core -max 3.4 $transmit_out
set_output_delay {*}$core -min 0.0 $transmit_out

# output tones
set tone_in [boundary_ports rx_* input]
set tone_out [boundary_ports rx_* output]
set_input_delay {*}$core -max 3.8 $tone_in
set_input_delay {*}$core -min 0.0 $tone_in
set_output_delay {*}$core -max 3.8 $tone_out
set_output_delay {*}$core -min 0.0 $tone_out

# AXI4-Lite and interrupt
set ctrl [at_mean_arrival clk_ctrl]
set bus_in [boundary_ports axi_* input]
set bus_out [concat [boundary_ports axi_* output] [get_ports irq]]
set_input_delay {*}$ctrl -max 8.5 $bus_in
set_input_delay {*}$ctrl -min 0.0 $bus_in
set_output_delay {*}$ctrl -max 8.5 $bus_out
set_output_delay {*}$ctrl -min 0.0 $bus_out

# scan ports
# Chains 0 to 5 are clocked by clk_core, chain 6 by clk_ctrl and chain 7 by clk_adc.
foreach {bits clock} {{0 1 2 3 4 5} core 6 ctrl 7 adc} {
    foreach bit $bits {
        set_input_delay {*}[set $clock] -max 2.0 [get_ports scan_in\[$bit\]]
        set_input_delay {*}[set $clock] -min 0.0 [get_ports scan_in\[$bit\]]
        set_output_delay {*}[set $clock] -max 2.0 [get_ports scan_out\[$bit\]]
        set_output_delay {*}[set $clock] -min 0.0 [get_ports scan_out\[$bit\]]
    }
}

# resets
# Each reset pin is asynchronous to every clock. It is given its own clock for reference
# and bounded to one period of that clock, because in test mode it reaches every register
# of the domain directly. Its release is synchronized, so hold does not apply.
foreach {pin clock} {rst_core_n clk_core rst_ctrl_n clk_ctrl rst_adc_n clk_adc} {
    set period [get_property [get_clocks $clock] period]
    set_input_delay -clock $clock 0.0 [get_ports $pin]
    set_max_delay $period -ignore_clock_latency -from [get_ports $pin]
    set_false_path -hold -from [get_ports $pin]
}
