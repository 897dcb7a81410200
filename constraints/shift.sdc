source /opt/signoff/sdc.tcl

# clocks
# The tester drives all three clock ports at 25 MHz. Chains never mix domains, and the
# capture paths between domains are timed as synchronous paths at the same period.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_ctrl clk_adc}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ctrl clk_adc}]

# scan shift with the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the flow reads a copy of this file elsewhere, sign-off reads it from the project root
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    source $::env(CONSTRAINTS_DIR)/boundary.sdc
} else {
    source constraints/boundary.sdc
}

# crossings from clk_adc
# Data paths between domains are not selected during shift. They keep the function
# mode's bound into the two-flop synchronizers and have no hold requirement.
set_max_delay 8.5106 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 17.0212 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ctrl]
