source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closing.tcl]

read_corner_views {slow fast}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_flow_constraints
read_wire_values
set_routing_layers -signal Metal1-Metal5
set_dont_use $dont_use
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp

# GLOBAL ROUTE
# Metal1 and Metal2 carry the pin access and crowd first, so they keep the
# most room in hand, Metal3 less and the upper layers little. The cuts are set here, not
# before placement, where the placer would read them as crowding.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
write_timing_figures $out/global_route_timing.txt {slow fast}
show $out/global_route_timing.txt

# REPAIR AT GLOBAL ROUTE
# Only what fails is repaired, and the changed nets are routed again.
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_timing_figures $out/global_route_repaired.txt {slow fast}
  show $out/global_route_repaired.txt
}

# ANTENNAS
# Diodes go in on the global routes, where the long wires are known.
repair_antennas $diode -ratio_margin 30
detailed_placement
connect_supplies
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas $diode -ratio_margin 30
  detailed_placement
  connect_supplies
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out/antenna.rpt]
}

# FILL
# Plain fill cells only, as decap cells break a Metal1 rule of the kit.
filler_placement $fillers
connect_supplies

# FINAL CHECKS
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} result] || $result == 0} {
    error "cells on $net are cut off from the power grid, see $out/grid_$net.rpt"
  }
}
detailed_route -check_only -output_drc $out/final_drc.rpt
set markers [count_lines $out/final_drc.rpt {^\s*violation type}]
if {$markers == 0 && [count_lines $out/final_drc.rpt {\S}] > 0} {
  error "the rule check wrote a report that names no violation, see $out/final_drc.rpt"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
lassign [wiring_faults] opens loops
set missing [unbuffered_ports]
set faults {}
if {$markers > 0} {
  lappend faults "$markers routing rule markers, see $out/final_drc.rpt"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations, see $out/antenna.rpt"
}
if {$opens > 0} {
  lappend faults "$opens wiring faults"
}
if {[llength $missing]} {
  lappend faults "ports without a buffer: $missing"
}

# The database and the DEF are written before extraction, which would drop the
# router's patches.
write_db $out/../final.odb
write_def $out/../final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
write_timing_figures $out/../route_timing.txt {slow fast}
set report [open $out/../route_timing.txt a]
puts $report [format "%-44s %9d" "routing rule markers" $markers]
puts $report [format "%-44s %9d" "antenna violations" $antennas]
puts $report [format "%-44s %9d" "wiring faults" $opens]
puts $report [format "%-44s %9d" "rings of wire through a pin" $loops]
close $report
show $out/../route_timing.txt
log_begin $out/reports.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}
report_design_area
report_cell_usage
log_end

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in the routed partition"
}
