source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_views
read_db $::env(DB)
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal Metal1-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
check_macros

# GLOBAL PLACEMENT
# Timing-driven at the slow corner with the derates and uncertainty of the
# constraints, under an ideal clock.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SPARE CELLS
# A group in each 200 um square that holds a register, where the
# logic lies (doc/flow.rst, Spare cells).
set spare_sites [spare_sites 200.0 1]
set spare_counts [place_spares $spare_sites [[[ord::get_db_block] findBTerm clk] getNet]]

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies
check_placement -verbose

spare_summary $out/../spares.txt $spare_sites $spare_counts
show $out/../spares.txt

# CHECKS
check_macros
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} result] || $result == 0} {
    error "cells on $net are cut off from the power grid, see $out/grid_$net.rpt"
  }
}
estimate_parasitics -placement
set log $out/setup.log
log_begin $log
check_setup -verbose
log_end
fail_on_warnings $log "the timing setup"

# REPORTS
set report [open $out/../place_timing.txt w]
puts $report [format "%-36s %10.3f ns" "worst setup slack, slow corner" [worst_slack -max]]
puts $report [format "%-36s %10.3f ns" "total negative setup slack" [total_negative_slack -max]]
close $report
show $out/../place_timing.txt
log_begin $out/reports.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
log_end

write_db $out/place.odb
write_def $out/../placed.def
write_verilog $out/place.v
