source [file join [file dirname [info script]] setup.tcl]

read_top_corners {slow fast}
check_run {placement}
read_db $::env(DB)
read_constraints $::env(SDC)
read_forecast_wire_values
set block [ord::get_db_block]
set added [dict create]
foreach name [read_names $::env(ADDED)] {
  dict set added $name 1
}

# FILLERS OUT, NEW CELLS LEGALIZED
# Every other cell is locked while the placer runs, so that only the new cells
# move, into the free sites.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
remove_fillers
set locked [lock_others [dict keys $added]]
detailed_placement
unlock $locked
connect_supplies
check_placement -verbose

# CHECKS
# No cell of the released layout moved, and each new cell is placed.
set moved {}
set travel {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      lappend moved "$name is [$inst getPlacementStatus]"
    }
    lappend travel [um [distance [lindex [dict get $places $name] 0] [$inst getLocation]]]
  } elseif {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name moved"
  }
}
if {[llength $moved]} {
  puts [join [lrange $moved 0 19] \n]
  error "[llength $moved] cells of the released layout moved or new cells are unplaced"
}
set report [open $out/place.txt w]
puts $report [format "%-44s %9d" "new cells placed" [llength $travel]]
puts $report [format "%-44s %9.1f um" "most distance from the estimated place" [tcl::mathfunc::max 0 {*}$travel]]
puts $report [format "%-44s %9.1f um" "mean distance from the estimated place" [expr {[llength $travel] ? [tcl::mathop::+ {*}$travel] / [llength $travel] : 0}]]
close $report
show $out/place.txt
write_db $out/place.odb
