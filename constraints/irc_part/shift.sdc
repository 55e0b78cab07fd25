# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PORTS
# Scan shift at 25 MHz with the reset bypass on. scan_en is left free and
# timed as an input, so that shift, capture and its own transitions into the
# scan flops and the clock gates' test enables are all checked at 25 MHz.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN ENABLE
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
