# CLOCKS
# clk runs at 115 MHz unless a speed grade's file set its period first
# (specification, Clocking).
if {![info exists clk_period]} {
  set clk_period 8.695
  set clk_setup_uncertainty 0.261
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# TEST PORTS
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# With scan_en low the scan inputs reach only unselected scan data pins, and
# the scan outputs carry no function, so their port paths are not timed here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
