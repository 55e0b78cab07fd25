# CLOCKS
# The TAP is on no scan chain, so tck keeps its 50 ns in scan shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# TEST PORTS
# Scan shift at 25 MHz with the clock gates open and the reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
