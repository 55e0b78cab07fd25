source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closing.tcl]

read_top_corners {slow fast}
# The run ends with the checks of placement, supplies, clocks, slack and
# limits. Untimed ends are judged below, as the partitions' scan inputs are
# untimed on purpose.
check_run {placement power_grid clocked setup hold limits}
read_db $::env(DB)
read_constraints $::env(SDC)
read_forecast_wire_values
set_routing_layers -signal Metal2-TopMetal1
set_dont_use $dont_use
check_macros
check_inside_die
set block [ord::get_db_block]

# FENCES
# The fences have placed their registers. From here on they would push the
# buffers of the trees and of the repairs out of the fenced stretch, away from
# the registers they serve, so they go.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# They are held as they are from here on, so that hold repair adds its delay
# behind them and does not turn them into delay cells.
set clocks {clk hclk tck}
hold_port_buffers $clocks

# CLOCK GATE COPIES
# As in the partition, each of the top's own gates is copied for every 24 of
# its flops, beside them, so that no bank's tree runs the length of a strip
# behind its gate.
source [file join [file dirname [info script]] .. gate_copies.tcl]
set copies [copy_clock_gates 24]
global_connect
detailed_placement
puts "clock gate copies: $copies"

# TREES
# clk enters at the middle of the north edge and reaches the four partition
# clock pins, whose models give the tree inside each partition, and the top's
# register groups in the strips, channels and the control column. The builder
# balances the partition pins against the registers by that inner delay. The
# fan-out limit of 8 binds the tree, and skew is held to 150 ps, within the 2%
# of the period that sign-off allows the registers at the ports around their
# mean. The tree is built for balance alone, without regard to the data
# paths, and the repairs meet timing on it. hclk and tck get trees of their
# own in the control column.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -no_timing -apply_ndr none

# A clock of a few registers can be left without a tree, which sign-off takes
# for an ideal clock. Its port then gets one buffer for all its registers.
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [sinks_of $net]]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root_net
  }
}
detailed_placement

# TRUNKS
# Every clock net above the leaves, from the port on, is routed at twice the
# width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks [dict create]
foreach clock $clocks {
  dict set trunks $clock 0
  foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
    if {![llength [sinks_of $net]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      dict incr trunks $clock
    }
  }
}

# CONSTRAINTS BEHIND THE TREES
# The port budgets count from the mean arrival of each clock at its
# registers, which is known only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)

# REPAIR
# Limits on all nets, those of the held test ports too, setup at the slow
# corner and hold at the fast one with a little in hand for the extracted
# wires, then the cells are legalized. Setup repair changes only the cells of
# failing paths: with setup met it otherwise took out and laid again every
# buffer of the die (1,602 out, 1,377 in at 115 MHz), and the new repeaters
# stood where rows were free, some 900 um up the channels from their loads.
repair_design -case_ports
repair_timing -setup -setup_margin 0.05 -few_cells
repair_timing -hold -hold_margin 0.03
detailed_placement
connect_supplies
check_placement -verbose

# SUPPLY STACKS AT THE TRUNK BUFFERS
# A rail meets each TopMetal1 strap through one stack of single-cut vias, 84
# ohm from Metal1 to Metal5, which serves the few cells of a strip. A trunk
# buffer of drive 8 or 16 draws ten times a register's current, and one in a
# channel lay 3 mV under the rails around it, the worst of the top's own
# drop. Each stack within a strap pitch of such a buffer, on either of its
# rails, gets a second and third stack two tracks to either side, under the
# same strap.
proc stack_boxes {swire x y} {
  set found {}
  foreach box [$swire getWires] {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $x) > 300 || abs($cy - $y) > 800} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} {
        continue
      }
    }
    lappend found $box
  }
  return $found
}

proc reinforce_trunk_supplies {masters reach offsets} {
  set block [ord::get_db_block]
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend drivers $inst
  }
  set stacks [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          lassign [$box getViaXY] x y
          dict lappend stacks $y [list $x $swire]
        }
      }
    }
  }
  set added 0
  set done [dict create]
  foreach inst $drivers {
    set box [$inst getBBox]
    foreach rail [list [$box yMin] [$box yMax]] {
      if {![dict exists $stacks $rail]} {
        continue
      }
      foreach stack [dict get $stacks $rail] {
        lassign $stack x swire
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || [dict exists $done $x,$rail]} {
          continue
        }
        dict set done $x,$rail 1
        set boxes [stack_boxes $swire $x $rail]
        foreach offset $offsets {
          foreach shape $boxes {
            set type [$shape getWireShapeType]
            if {[$shape isVia]} {
              lassign [$shape getViaXY] vx vy
              odb::dbSBox_create $swire [$shape getBlockVia] [expr {$vx + $offset}] $vy $type
            } else {
              odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $offset}] [$shape yMin] \
                [expr {[$shape xMax] + $offset}] [$shape yMax] $type
            }
          }
          # The strap's via onto Metal5 is narrower than the offset, so a
          # Metal5 bar joins the new stack to the old one.
          set low [expr {min($x, $x + $offset) - 145}]
          set high [expr {max($x, $x + $offset) + 145}]
          odb::dbSBox_create $swire $metal5 $low [expr {$rail - 100}] $high [expr {$rail + 100}] STRIPE
          incr added
        }
      }
    }
  }
  return [list [llength $drivers] $added]
}

set pitch [ord::microns_to_dbu 16.0]
set track [ord::microns_to_dbu 0.96]
lassign [reinforce_trunk_supplies {sg13g2_buf_8 sg13g2_buf_16} $pitch [list -$track $track]] trunk_buffers supply_stacks
puts "supply stacks added at $trunk_buffers trunk buffers: $supply_stacks"

# CHECKS
check_macros
check_inside_die
check_supplies
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [sinks_of $net]]} {
    error "the port $clock drives [llength [sinks_of $net]] clock pins without a tree"
  }
}
set missing [unbuffered_ports $clocks]
if {[llength $missing]} {
  error "ports without a buffer: [lrange $missing 0 19]"
}
estimate_parasitics -placement
set coverage [check_timing_setup $out/setup.log]

# REPORTS
write_closing_figures $out/../clock_timing.txt {slow fast} $clocks
set report [open $out/../clock_timing.txt a]
dict for {clock count} $trunks {
  puts $report [format "%-44s %9d" "$clock nets at double width and spacing" $count]
}
foreach corner {slow fast} {
  foreach entry [sink_group_latency clk $corner] {
    lassign $entry group count early late
    puts $report [format "%-44s %4d pins %7.3f %7.3f ns" "clk at $group, $corner" $count $early $late]
  }
}
close $report
show $out/../clock_timing.txt
log_begin $out/reports.txt
report_cts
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

write_db $out/clock.odb
