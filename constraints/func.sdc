source /opt/signoff/sdc.tcl

# clocks
# clk_ctrl is clk_core divided by two outside the block with aligned rising edges, so both
# clocks start at time zero and every path between them is timed as a synchronous path.
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name clk_ctrl -period 17.0212 [get_ports clk_ctrl]
create_clock -name clk_adc -period 28.3061 [get_ports clk_adc]

set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 0.511 [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.85 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ctrl clk_adc}]

# the two ports may be 100 ps apart at chip level, which adds to both directions
set_clock_uncertainty -setup 0.611 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.356 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
    # function: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# the flow reads a copy of this file elsewhere, sign-off reads it from the project root
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    source $::env(CONSTRAINTS_DIR)/boundary.sdc
} else {
    source constraints/boundary.sdc
}

# test controls in the flow
# Left free here so that shift paths are timed and hold-repaired with the function paths.
# They arrive with the clock edge, since the tester changes them between captures.
# Each domain times them against its own clock, so the pairs with clk_adc are cut.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay -clock clk_core 0.0 $test_controls
    set_input_delay -clock clk_ctrl 0.0 -add_delay $test_controls
    set_input_delay -clock clk_adc 0.0 -add_delay $test_controls
    # a test control launched on one domain's clock is never captured by the asynchronous one
    set_false_path -from [get_clocks {clk_core clk_ctrl}] -through $test_controls -to [get_clocks clk_adc]
    set_false_path -from [get_clocks clk_adc] -through $test_controls -to [get_clocks {clk_core clk_ctrl}]
    # test_mode is static in operation and in test, so only its load is repaired
    set_false_path -from [get_ports test_mode]
}

# crossings from clk_adc
# Only the Gray-coded round and framing counts and the reset state cross, each into a
# two-flop synchronizer. The bound of one receiving period keeps the bits of a count
# within one sample of each other, and it brings the reset state into clk_ctrl before a
# framing code caught during the converter reset is read. Hold does not apply between
# asynchronous clocks.
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 17.0212 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ctrl]
