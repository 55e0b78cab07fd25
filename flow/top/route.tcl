source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closing.tcl]

read_top_corners {slow fast}
# The run ends with the checks of placement, supplies, routing, antennas,
# clocks, slack and limits. Untimed ends are judged by the stage itself, as
# the partitions' scan inputs are untimed on purpose.
check_run {placement power_grid routed route_violations antennas clocked setup hold limits}
read_db $::env(DB)
read_forecast_wire_values

# The port budgets count from the clocks' mean arrival, which needs a timed
# design, so the constraints are read once as before the trees, the design is
# timed, and the constraints are read again.
read_constraints $::env(SDC)
estimate_parasitics -placement
worst_slack -max
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_routing_layers -signal Metal2-TopMetal1
set_dont_use $dont_use
set block [ord::get_db_block]
set parts [part_instances]
set clocks {clk hclk tck}
set diode sg13g2_antennanp
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# DIODES AT THE PARTITIONS
# The partition's abstract states no gate or diffusion area, so the antenna
# check cannot see the gates behind its inputs nor the drivers behind its
# outputs. A diode stands beside each of its inputs, just outside its edge,
# and beside each gate that one of its outputs drives.
proc add_diode {net x y index} {
  global diode
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $diode] partition_diode_$index]
  # A net of the trees is held, and takes its diode all the same.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set diodes 0
foreach part $parts {
  set box [$part getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [center_of_iterm $iterm] x y
      set step 4.0
      set x [expr {$x <= $lx + 1e-3 ? $lx - $step : ($x >= $ux - 1e-3 ? $ux + $step : $x)}]
      set y [expr {$y <= $ly + 1e-3 ? $ly - $step : ($y >= $uy - 1e-3 ? $uy + $step : $y)}]
      add_diode $net $x $y $diodes
      incr diodes
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [center_of_iterm $load] x y
          add_diode $net $x $y $diodes
          incr diodes
        }
      }
    }
  }
}
connect_supplies
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The channels between u_part0, u_part1 and u_part2 carry 177 to 181 nets on
# their 176 vertical tracks past the exchange pins, and the global route
# leaves about one track short on 160 gcell edges there, many of them on
# gcells over the partitions' edges. Detailed routing finds room for them
# (2,167 markers after its first round, none at its end), so the global route
# may end with that overflow.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
write_closing_figures $out/global_route_timing.txt {slow fast} $clocks
show $out/global_route_timing.txt

# REPAIR AT GLOBAL ROUTE
# Limits on the routed lengths, the held test ports' nets too, and what fails
# of setup and hold, and the changed nets are routed again.
global_route -start_incremental
# The trees were built on placement estimates, and the routes round the
# partitions lengthen some branches: on the global routes the registers of the
# top arrive 0.45 ns later than estimated, the partitions' pins 0.18 ns. The
# trees are evened out on these routes, and new nets above the leaves take the
# trunk rule.
repair_clock_tree -no_timing -max_skew 0.15
global_route -end_incremental

# PARTITION CLOCK PINS
# The trees balance each partition's clock pin by the partition's model, and
# the evened-out trees left the partitions' registers up to 0.11 ns before or
# after the top's. Measured on these routes, a pin whose registers come early,
# counting the partition's own insertion from its pin in the flat timing at
# the slow corner, gets a buffer in front of it, sized to the difference, or a
# chain of them.
proc middle_arrival {pin} {
  lassign [clock_arrival $pin clk slow] early late
  return [expr {($early + $late) / 2}]
}

set insertion $::env(PART_CLOCK_INSERTION)
set trim_tolerance 0.02
set trim_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set trims {}

# Each trial is routed globally before it is timed.
proc trial_arrival {pin} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  set arrival [middle_arrival $pin]
  global_route -start_incremental
  return $arrival
}

estimate_parasitics -global_routing
lassign [register_latency clk slow] least most mean
global_route -start_incremental
foreach inst $parts {
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set early [expr {$mean - [trial_arrival $pin] - $insertion}]
  set before $early
  set stages 0
  while {$early > $trim_tolerance && $stages < 4} {
    incr stages
    set buffer [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins [list $name/clk] \
      -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim_net]
    set best {}
    foreach cell $trim_cells {
      replace_cell $buffer $cell
      set left [expr {$mean - [trial_arrival $pin] - $insertion}]
      if {$best eq "" || abs($left) < abs([lindex $best 1])} {
        set best [list $cell $left]
      }
    }
    if {abs([lindex $best 1]) >= abs($early)} {
      remove_buffers [list $buffer]
      incr stages -1
      break
    }
    replace_cell $buffer [lindex $best 0]
    set early [expr {$mean - [trial_arrival $pin] - $insertion}]
  }
  lappend trims [format "%-8s registers early by %6.3f ns, %d buffers, then %6.3f ns" $name $before $stages $early]
}
set report [open $out/clock_trims.txt w]
puts $report [format "top registers at %.3f ns, partitions' insertion %.3f ns, slow" $mean $insertion]
puts $report [join $trims \n]
close $report
show $out/clock_trims.txt
foreach clock $clocks {
  foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
    if {![llength [sinks_of $net]] && [$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# Sign-off extracts with 1.12 times the rules' capacitance at the slow corner
# and 0.88 times at the fast one, where the flow reads the rules as they are:
# slews are repaired with 20% in hand, and hold with 0.16 ns. With 0.03 ns,
# and the platform's via values, a scan path came 0.01 ns short at sign-off.
# Sign-off counts the stripe ports' hold budget from the register nearest the
# fast corner's mean clock arrival on its own extraction, and the registers
# of those ports sit late in the tree: a port path held to 0.08 ns here read
# 0.08 ns less there.
# Setup keeps 0.4 ns in hand: at 140 MHz a chain of small inverters from
# the configuration registers to a partition read 0.55 ns worse at sign-off
# than here.
repair_design -case_ports -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.4 -skip_pin_swap
repair_timing -hold -hold_margin 0.16
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_closing_figures $out/global_route_repaired.txt {slow fast} $clocks
show $out/global_route_repaired.txt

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


# REPAIR ON THE EXTRACTED ROUTES
# A detailed route can run longer than its global route, and a few long scan
# nets then break the slew limit. Limits, setup and hold are repaired once
# more on the extracted wires with the same margins, and the changed nets are
# routed again.
repair_routed_timing -setup_margin 0.4 -hold_margin 0.16 -design_args {-slew_margin 20 -cap_margin 10}

# SLOW NETS
# At 140 MHz setup repair lays inverter chains across the die at 1 to 1.5 mm
# a stage, and the repairs leave a few of their nets at 0.92 to 0.97 ns of
# slew here, which sign-off read as 1.00 to 1.03 ns against the limit of 1 ns.
# ECO 2's repair holds every pin to 0.85 ns, and a register's output net of
# the exchange read 0.89 ns. The driver of every net whose loads read over
# 0.8 ns takes the next size, and those nets are routed again.
set stronger {
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
}
extract_parasitics -for_timing
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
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
  if {$driver eq "" || $slowest <= 0.8 || [$driver isDoNotTouch] ||
    ![dict exists $stronger [[$driver getMaster] getName]]} {
    continue
  }
  puts [format "slow net %s: %.3f ns, %s from %s to %s" [$net getName] $slowest [$driver getName] \
    [[$driver getMaster] getName] [dict get $stronger [[$driver getMaster] getName]]]
  replace_cell $driver [dict get $stronger [[$driver getMaster] getName]]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend slow_nets [$iterm getNet]
    }
  }
}
if {[llength $slow_nets]} {
  # The larger cells push neighbours aside, whose nets are routed again too.
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend slow_nets [$iterm getNet]
        }
      }
    }
  }
  global_route -start_incremental
  foreach net [lsort -unique $slow_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/slow_nets_drc.rpt -verbose 1
}
puts "nets routed again after sizing up slow drivers: [llength [lsort -unique $slow_nets]]"

# FILL
# Plain fill cells only, as decap cells break a Metal1 rule of the kit.
filler_placement $fillers
connect_supplies

# FINAL CHECKS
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
set trunks 0
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [sinks_of $net]]} {
    lappend faults "the port $clock drives clock pins without a tree"
  }
  foreach net [clock_nets $net] {
    if {[llength [sinks_of $net]]} {
      continue
    }
    incr trunks
    if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
      lappend faults "the clock net [$net getName] above the leaves is not at double width and spacing"
    }
  }
}

# The database and the DEF are written before extraction, which would drop
# the router's patches.
write_db $out/../final.odb
write_def $out/../final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
set coverage [check_timing_setup $out/setup.log]
write_closing_figures $out/../route_timing.txt {slow fast} $clocks
set report [open $out/../route_timing.txt a]
puts $report [format "%-44s %9d" "clock nets at double width and spacing" $trunks]
puts $report [format "%-44s %9d" "diodes at the partitions" $diodes]
puts $report [format "%-44s %9d" "routing rule markers" $markers]
puts $report [format "%-44s %9d" "antenna violations" $antennas]
puts $report [format "%-44s %9d" "wiring faults" $opens]
puts $report [format "%-44s %9d" "rings of wire through a pin" $loops]
puts $report [format "%-44s %9d" "endpoints fed only by untimed inputs" [llength [dict get $coverage untimed]]]
close $report
show $out/../route_timing.txt
log_begin $out/reports.txt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
  report_clock_skew -scenes $corner -include_internal_latency
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}
report_design_area
report_cell_usage
log_end

if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] faults in the routed top"
}
