# The 140 MHz speed grade (specification, Clocking): the functional mode of
# func.sdc with clk at 7.143 ns and a setup uncertainty of 3% of it.
set clk_period 7.143
set clk_setup_uncertainty 0.214
source [file join [file dirname [info script]] func.sdc]
