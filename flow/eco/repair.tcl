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

# SLOW NETS
# The repair leaves a few nets of new cells whose far loads read 0.91 to
# 0.95 ns of slew here and 1.00 to 1.04 ns at sign-off, against its limit of
# 1 ns. Where a load reads over 0.7 ns, the net's driver is sized up if the
# ECO or its repair added it, legalized with the other new cells, and the
# net is routed again. ECO 2's repair, made on this layout, holds every pin
# to 0.85 ns and read a net that this pass had left at 0.8 ns over it.
set stronger {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
}
extract_parasitics -for_timing
set sized {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net_held [$net isDoNotTouch]
  set driver {}
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins [escape "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || $slowest <= 0.7} {
    continue
  }
  if {$net_held && [$driver getName] in $added} {
    continue
  }
  if {[dict exists $before [$driver getName]] && [$driver getName] ni $added} {
    # A released driver keeps its size and its released loads. A buffer
    # beside it takes the new loads: on the core reset's mux, a new load
    # 1.5 mm away had slowed the whole reset tree to 1.2 ns of slew.
    set new_loads {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && (![dict exists $before $name] || $name in $added)} {
        lappend new_loads "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $new_loads] || [$driver isDoNotTouch]} {
      continue
    }
    # The core reset's tree is held; its new loads get their buffer all the
    # same, and the tree stays as it was.
    $net setDoNotTouch 0
    insert_buffer -load_pins [get_pins [lmap pin $new_loads {escape $pin}]] -buffer_cell sg13g2_buf_8 \
      -location [center_of_iterm [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] \
      -buffer_name eco_slow_net -net_name eco_slow_net
    $net setDoNotTouch $net_held
    foreach inst [$block getInsts] {
      if {[string match eco_slow_net* [$inst getName]] && [$inst getName] ni $sized} {
        lappend sized [$inst getName]
      }
    }
    continue
  }
  set master [[$driver getMaster] getName]
  if {![dict exists $stronger $master]} {
    # A new gate with no larger size gets a buffer beside it. A nor3_1 of
    # ECO 1 left so read 1.05 ns at sign-off on a net of 1.9 mm.
    puts "slow net [$net getName]: $slowest ns, its driver [$driver getName] ($master) has no larger size, buffered"
    insert_buffer -net [get_nets [escape [$net getName]]] -buffer_cell sg13g2_buf_8 \
      -location [center_of_iterm [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] \
      -buffer_name eco_slow_net -net_name eco_slow_net
    foreach inst [$block getInsts] {
      if {[string match eco_slow_net* [$inst getName]] && [$inst getName] ni $sized} {
        lappend sized [$inst getName]
      }
    }
    continue
  }
  replace_cell $driver [dict get $stronger $master]
  lappend sized [$driver getName]
}
if {[llength $sized]} {
  set locked [lock_others $sized]
  detailed_placement
  unlock $locked
  set nets {}
  foreach name $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/slow_nets_drc.rpt -verbose 1
}
puts "drivers sized up or buffered on slow nets: [llength $sized]"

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
report_check_types -max_slew -max_capacitance -violators -verbose
write_db $out/repair.odb
