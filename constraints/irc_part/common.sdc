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

# PORT BUDGETS
# Every port is registered at the partition edge, so the top's wiring gets
# 60% of the period on each side and the partition keeps the other 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * [get_property [get_clocks clk] period]}]
set interfaces {rst_n part_id* sin_* sout_* xw_* xe_* cfg_* seq_* bist_* scan_in* scan_out*}
set inputs [get_ports -filter "direction == input" $interfaces]
set outputs [get_ports -filter "direction == output" $interfaces]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
