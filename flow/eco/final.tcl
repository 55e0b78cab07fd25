source [file join [file dirname [info script]] setup.tcl]

read_top_corners {slow fast}
# The run ends with the checks of the released top's route.
check_run {placement power_grid routed route_violations antennas clocked setup hold limits}
read_db $::env(DB)
read_forecast_wire_values
read_constraints $::env(SDC)
estimate_parasitics -placement
worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set clocks {clk hclk tck}
set added [read_names $::env(ADDED)]

# ANTENNAS
# Rerouted nets can break the antenna rules again. Diodes go in beside the
# faults with the released cells locked, and the route is repeated, up to
# three times.
set antennas [check_antennas -report_file $out/antenna.rpt]
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode]]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_antennas $diode -ratio_margin 30
  set movable [concat $added [lmap inst [$block getInsts] {expr {[dict exists $names [$inst getName]] ? [continue] : [$inst getName]}}]]
  set locked [lock_others $movable]
  detailed_placement
  unlock $locked
  connect_supplies
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out/antenna.rpt]
}
set antenna_diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $diode]] - $diodes_before}]

# FILL
# Plain fill cells only, as decap cells break a Metal1 rule of the kit.
filler_placement $fillers
connect_supplies

# FINAL CHECKS
# Those of the released top's route, and the scan chains traced again
# through what the repair added.
check_placement -verbose
check_macros
check_inside_die
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} result] || $result == 0} {
    error "cells on $net are cut off from the power grid, see $out/grid_$net.rpt"
  }
}
detailed_route -check_only -output_drc $out/final_drc.rpt
set markers [count_lines $out/final_drc.rpt {^\s*violation type}]
set antennas [check_antennas -report_file $out/antenna.rpt]
lassign [wiring_faults] opens loops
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
set missing [unbuffered_ports $clocks]
if {[llength $missing]} {
  lappend faults "ports without a buffer: [lrange $missing 0 19]"
}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [sinks_of $net]]} {
    lappend faults "the port $clock drives clock pins without a tree"
  }
  foreach net [clock_nets $net] {
    if {![llength [sinks_of $net]] && ([$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk")} {
      lappend faults "the clock net [$net getName] above the leaves is not at double width and spacing"
    }
  }
}
set chains [trace_chains $chain_ports]
set chained [dict create]
dict for {port entry} $chains {
  lassign $entry flops pins
  if {[llength $flops] > $chain_limit} {
    lappend faults "chain $port has [llength $flops] flops"
  }
  foreach flop $flops {
    dict set chained [$flop getName] $port
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]] && ![string match spare_* [$inst getName]]} {
    lappend faults "the scan flop [$inst getName] is in no chain"
  }
}

# The database and the DEF are written before extraction, which would drop
# the router's patches.
write_db $out/../final.odb
write_def $out/../final.def
write_verilog $out/../final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
set coverage [check_timing_setup $out/setup.log]
write_closing_figures $out/../eco_timing.txt {slow fast} $clocks
set report [open $out/../eco_timing.txt a]
dict for {port entry} $chains {
  puts $report [format "%-44s %9d" "scan chain $port, flops" [llength [lindex $entry 0]]]
}
puts $report [format "%-44s %9d" "diodes added for antennas" $antenna_diodes]
puts $report [format "%-44s %9d" "routing rule markers" $markers]
puts $report [format "%-44s %9d" "antenna violations" $antennas]
puts $report [format "%-44s %9d" "wiring faults" $opens]
puts $report [format "%-44s %9d" "rings of wire through a pin" $loops]
puts $report [format "%-44s %9d" "endpoints fed only by untimed inputs" [llength [dict get $coverage untimed]]]
close $report
show $out/../eco_timing.txt
log_begin $out/reports.txt
foreach corner {slow fast} {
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
  error "[llength $faults] faults in the patched top"
}
