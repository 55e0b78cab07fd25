# CLOCK
# clk runs at 115 MHz unless a speed grade's file set its period first
# (specification, Clocking).
if {![info exists clk_period]} {
  set clk_period 8.695
  set clk_setup_uncertainty 0.261
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PORTS
# The memory test runs on the functional clock with scan off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
