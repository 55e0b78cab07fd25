source [file join [file dirname [info script]] setup.tcl]

read_top_corners {slow fast}
check_run {placement routed route_violations}
read_db $::env(DB)
read_forecast_wire_values

# The port budgets count from the clocks' mean arrival, so the constraints are
# read, the design timed and the constraints read again, as in the route of
# the released top.
read_constraints $::env(SDC)
estimate_parasitics -placement
worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]

# NETS TO ROUTE
# The nets whose pins changed and every net of a new cell. Their old wires go,
# and the global route of the session routes them anew. The other nets keep
# their wires.
set names [read_names $::env(TOUCHED)]
foreach name [read_names $::env(ADDED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the new cell $name is gone"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend names [[$iterm getNet] getName]
    }
  }
}
set names [lsort -unique $names]
global_route -start_incremental
set cleared 0
foreach name $names {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
write_closing_figures $out/global_route_timing.txt {slow fast} {clk hclk tck}

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set markers [count_lines $out/route_drc.rpt {^\s*violation type}]
lassign [wiring_faults] opens loops
write_names $out/rerouted.txt $names
set report [open $out/route.txt w]
puts $report [format "%-44s %6d" "nets routed anew" [llength $names]]
puts $report [format "%-44s %6d" "of them with wires cleared" $cleared]
puts $report [format "%-44s %6d" "routing rule markers" $markers]
puts $report [format "%-44s %6d" "wiring faults" $opens]
close $report
show $out/route.txt
write_db $out/route.odb
if {$markers > 0 || $opens > 0} {
  error "the route left $markers markers and $opens wiring faults"
}
