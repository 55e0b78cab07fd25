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

# REPEATERS ON STRETCHED NETS
# A net of a new cell whose driver and load now stand more than 1 mm apart,
# such as a released gate that feeds a new one across u_part0, gets a buffer
# half way, legalized with the new cells. Left to the repair on the routed
# wires, such nets kept 0.9 ns of slew in the flow and read 1.02 ns at
# sign-off, against its limit of 1 ns.
set repeaters 0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    set loads [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list $iterm]}]
    foreach load $loads {
      if {![$load isInputSignal] || [[$load getInst] isDoNotTouch]} {
        continue
      }
      lassign [center_of_iterm $driver] dx dy
      lassign [center_of_iterm $load] lx ly
      if {abs($dx - $lx) + abs($dy - $ly) <= 1000.0} {
        continue
      }
      set pin [get_pins [escape "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]] \
        -buffer_name eco_repeater -net_name eco_repeater_net
      incr repeaters
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_repeater* [$inst getName]]} {
    dict set added [$inst getName] 1
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
set locked [lock_others [dict keys $added]]
detailed_placement
unlock $locked
write_names $out/added.txt [dict keys $added]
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
puts $report [format "%-44s %9d" "of them repeaters on stretched nets" $repeaters]
puts $report [format "%-44s %9.1f um" "most distance from the estimated place" [tcl::mathfunc::max 0 {*}$travel]]
puts $report [format "%-44s %9.1f um" "mean distance from the estimated place" [expr {[llength $travel] ? [tcl::mathop::+ {*}$travel] / [llength $travel] : 0}]]
close $report
show $out/place.txt
write_db $out/place.odb
