# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS BY CLOCK
set core_scan {}
for {set chain 0} {$chain < 68} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ahb_scan {scan_in[68] scan_out[68]}

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set stripe_inputs [get_ports -filter "direction == input" sin*]
set_input_delay {*}$core -max 4.3 $stripe_inputs
set_input_delay {*}$core -min 0.0 $stripe_inputs
set_output_delay {*}$core -max 4.3 [get_ports sin*_tready]
set_output_delay {*}$core -min 0.0 [get_ports sin*_tready]
set_output_delay {*}$core -max 3.5 [get_ports sout*]
set_output_delay {*}$core -min 0.0 [get_ports sout*]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $scan_budget [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core -max $scan_budget [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" $core_scan]

# AHB CLOCK PORTS
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb -max 4.5 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 4.5 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs
set scan_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]
set_input_delay {*}$ahb -max $scan_budget [get_ports -filter "direction == input" $ahb_scan]
set_input_delay {*}$ahb -min 0.0 [get_ports -filter "direction == input" $ahb_scan]
set_output_delay {*}$ahb -max $scan_budget [get_ports -filter "direction == output" $ahb_scan]
set_output_delay {*}$ahb -min 0.0 [get_ports -filter "direction == output" $ahb_scan]

# JTAG PORTS
set jtag [at_mean_arrival tck]
set_input_delay {*}$jtag -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports tdo]

# ASYNCHRONOUS INPUTS
# Each bound below is one core period of the grade (func.sdc and its speed
# grades set clk_period; scan shift keeps the 115 MHz one).
if {![info exists clk_period]} {
  set clk_period 8.695
}
# rst_n is asserted asynchronously and released through the reset synchronizer,
# and in test mode it reaches every register. One core period bounds its skew.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# frame_sync enters a two-stage synchronizer on clk.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports frame_sync]
# trst_n resets the TAP asynchronously beside its own ports.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports trst_n]
# These inputs come with no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n frame_sync trst_n}]

# CLOCK CROSSINGS
# Register requests and acknowledges pass synchronizers between hclk and clk,
# and each hop is held within one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The memory test start crosses from tck to clk, and its status is read back in tck.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
