# CLOCK
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PORTS
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
