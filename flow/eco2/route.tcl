source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held.tcl]

check_run {placement routed route_violations}
open_closing_session $::env(DB)
set block [ord::get_db_block]
set names [read_names $::env(TOUCHED)]
set before [cell_record]
set ::old_wiring [wiring_by_layer $names]

# ROUTE
# The other nets held, or failing that the plain incremental route, which the
# report names.
lassign [route_held $names $::env(LAYERS) $out] range routed released tries drc highest
set mode "held, short new nets on $range, the others up to [lindex [split $highest -] end]"
if {$range eq ""} {
  set mode "plain incremental, as no layer range routed clean with the other nets held"
  set routed [route_plain $names $out]
}

# CHECKS
set markers [check_markers $out/route_drc.rpt]
lassign [wiring_faults] opens loops
set faults [compare_cell_records $before [cell_record]]

# REPORT
write_names $out/rerouted.txt $routed
set report [open $out/route.txt w]
puts $report "route: $mode"
puts $report [format "%-44s %6d" "nets routed anew" [llength $routed]]
puts $report [format "%-44s %6d" "  of them held nets let go for room" [llength $released]]
foreach name $released {
  puts $report "    $name"
}
foreach line $tries {
  puts $report "  $line"
}
puts $report [format "%-44s %6d" "routing rule markers" $markers]
puts $report [format "%-44s %6d" "wiring faults" $opens]
write_layers $report "old wiring of the nets routed anew" $::old_wiring
write_layers $report "new wiring of the nets routed anew" [wiring_by_layer $routed]
close $report
show $out/route.txt
write_db $out/route.odb
if {$markers > 0 || $opens > 0 || [llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "the route left $markers markers, $opens wiring faults and [llength $faults] changed cells"
}
