source [file join [file dirname [info script]] setup.tcl]

read_top_corners {slow fast}
check_run {placement routed route_violations clocked setup hold limits}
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

# TIMING ON EXTRACTED WIRES, BEFORE
extract_parasitics -for_timing
write_closing_figures $out/before.txt {slow fast} $clocks

# REPAIR ON THE EXTRACTED ROUTES
# Limits, setup at the slow corner and hold at the fast one, with the margins
# of the released top's route. The cells of the released layout stay locked,
# so that the repair places only the new cells and its own. Ends that meet the
# hold margin get no more padding. The route of the released top padded them
# once, and here that put some 260 delay cells on nets that the change does
# not touch.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The nets of the released layout's tie cells are held too. Once it has
# anything to repair, a round of repair also puts buffers behind the tie cells
# that drive the partitions' constant pins, which no limit asks for.
set held {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getName] ni $added} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
}
# Sign-off extracts the slow corner with 1.12 times the rules' capacitance,
# and on the changed paths, long wires driven by small cells, the flow's own
# extraction read 0.35 ns more setup slack and 20% less slew than sign-off
# (ECO 1 on the spare-cell top: +0.198 against -0.156 ns, 0.80 against
# 1.02 ns). Setup is repaired with 0.5 ns in hand and slews with 40%.
set locked [lock_others $added]
repair_routed_timing -setup_margin 0.5 -hold_margin 0.08 -design_args {-slew_margin 40 -cap_margin 20} \
  -hold_args {-hold_missed_only}
unlock $locked
foreach net $held {
  $net setDoNotTouch 0
}

# CELLS OF THE REPAIR
set repaired {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $name
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
write_names $out/added.txt [concat $added $repaired]
write_names $out/resized.txt $resized

extract_parasitics -for_timing
write_closing_figures $out/after.txt {slow fast} $clocks
set report [open $out/repair.txt w]
puts $report [format "%-44s %6d" "cells added by the repair" [llength $repaired]]
puts $report [format "%-44s %6d" "cells resized by the repair" [llength $resized]]
close $report
show $out/repair.txt
show $out/after.txt
write_db $out/repair.odb
