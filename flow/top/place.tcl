source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

read_top_views
read_db $::env(DB)
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set block [ord::get_db_block]
set parts [part_instances]
if {[llength $parts] != 4} {
  error "found [llength $parts] partitions, not four"
}
check_macros
check_inside_die

# SCAN FLOPS
# The TAP stays out of the chains and keeps its plain flops.
set scan [swap_scan_flops scan_en {u_tap.*}]
connect_supplies
check_supplies

# REGIONS
# Names are matched as written in the netlist, without the database's escapes.
proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc fence {name box members} {
  if {![llength $members]} {
    error "the region $name has no members"
  }
  set box [lmap value $box {format %.2f $value}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box lx ly ux uy
  odb::dbBox_create $region [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
    [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
  foreach inst $members {
    $region addInst $inst
  }
  return [list $name $box [llength $members]]
}

proc box_of {boxes} {
  set lx {}
  foreach box $boxes {
    if {$lx eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    } else {
      set lx [expr {min($lx, [$box xMin])}]
      set ly [expr {min($ly, [$box yMin])}]
      set ux [expr {max($ux, [$box xMax])}]
      set uy [expr {max($uy, [$box yMax])}]
    }
  }
  return [list [um $lx] [um $ly] [um $ux] [um $uy]]
}

proc port_box {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend boxes [$bterm getBBox]
    }
  }
  return [box_of $boxes]
}

proc pin_box {inst pattern} {
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend boxes [$iterm getBBox]
    }
  }
  return [box_of $boxes]
}

set core [$block getCoreArea]
set core_top [um [$core yMax]]

# The notch's inner corner is the one corner of the die that lies inside its
# bounding box. The core keeps the die's margins there too.
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [um [expr {$x + [$core xMin] - [$die xMin]}]]
    set notch_y [um [expr {$y + [$core yMin] - [$die yMin]}]]
  }
}
set part_top [um [[[lindex $parts 0] getBBox] yMax]]
set regions {}

# Top input registers of each stripe in the strip along the north edge, under
# the stripe's ports
foreach index {0 1 2 3} {
  lassign [port_box sin${index}_*] lx - ux -
  set members [instances_matching "^top_(data|valid|user|last)\\\[$index\\\]"]
  lappend regions [fence top_inputs_$index [list $lx $part_top $ux $core_top] $members]
}

# Exchange between u_part2 and u_part3. The path runs from u_part2's east pins
# down the east strip, west along the channel above u_part3 and down the strip
# west of u_part3 to its west pins, about a partition's width and height. The
# two register stages of each direction stand at the thirds of it, each group
# on a stretch of strip that its cells fill to a fifth, so that the wires
# passing along the strip keep their tracks. The other links cross one channel
# and are left to the placer.
set sender [lindex $parts 2]
set receiver [lindex $parts 3]
lassign [pin_box $sender xe_*] - east_low - east_high
lassign [pin_box $receiver xw_*] - west_low - west_high
set east_y [expr {($east_low + $east_high) / 2}]
set west_y [expr {($west_low + $west_high) / 2}]
set sender_box [$sender getBBox]
set receiver_box [$receiver getBBox]
set east_strip [list [um [$sender_box xMax]] [um [$core xMax]]]
set west_strip [list $notch_x [um [$receiver_box xMin]]]
set channel_y [expr {([um [$receiver_box yMax]] + [um [$sender_box yMin]]) / 2}]
set east_x [expr {([lindex $east_strip 0] + [lindex $east_strip 1]) / 2}]
set west_x [expr {([lindex $west_strip 0] + [lindex $west_strip 1]) / 2}]
set path [list $east_x $east_y $east_x $channel_y $west_x $channel_y $west_x $west_y]

proc path_length {path} {
  set length 0.0
  foreach {ax ay} [lrange $path 0 end-2] {bx by} [lrange $path 2 end] {
    if {$bx eq ""} {
      break
    }
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# The point at a distance along the path, and whether the leg there is upright.
proc path_at {path distance} {
  set count [expr {[llength $path] / 2 - 1}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $path [expr {2 * $index}] [expr {2 * $index + 3}]] ax ay bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg} {
      set share [expr {$distance / $leg}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}] [expr {$ax == $bx}]]
    }
    set distance [expr {$distance - $leg}]
  }
  error "the distance lies beyond the path"
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set length [path_length $path]
set fill 0.2
foreach third {1 2} {
  # East stage 0 and west stage 1 share the first third from u_part2.
  set east_stage [expr {$third - 1}]
  set west_stage [expr {2 - $third}]
  set members [concat \
    [instances_matching "^u_edge_xchg\\.east_(data|row|valid)\\\[$east_stage\\\]\\\[2\\\]"] \
    [instances_matching "^u_edge_xchg\\.west_(data|row|valid)\\\[$west_stage\\\]\\\[2\\\]"]]
  lassign [path_at $path [expr {$length * $third / 3}]] x y upright
  if {$upright} {
    set strip [expr {$x < [lindex $east_strip 0] ? $west_strip : $east_strip}]
    set reach [expr {[cell_area $members] / $fill / ([lindex $strip 1] - [lindex $strip 0]) / 2}]
    set low [expr {max($y - $reach, [um [$core yMin]])}]
    set high [expr {min($y + $reach, [um [$receiver_box yMax]])}]
    set box [list [lindex $strip 0] $low [lindex $strip 1] $high]
  } else {
    set low [um [$receiver_box yMax]]
    set high [um [$sender_box yMin]]
    set reach [expr {[cell_area $members] / $fill / ($high - $low) / 2}]
    set west [expr {max($x - $reach, [um [$receiver_box xMin]])}]
    set east [expr {min($x + $reach, [um [$receiver_box xMax]])}]
    set box [list $west $low $east $high]
  }
  lappend regions [fence exchange_$third $box $members]
}

# GLOBAL PLACEMENT
# Timing-driven at the slow corner with the partitions' slow view and the
# constraints' derates and uncertainty. The clock is still ideal.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# DESIGN RULES AND SETUP
estimate_parasitics -placement
repair_design -pre_placement
repair_timing -setup
detailed_placement
connect_supplies
check_placement -verbose

# CHECKS
check_macros
check_inside_die
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} result] || $result == 0} {
    error "cells on $net are cut off from the power grid, see $out/grid_$net.rpt"
  }
}
foreach entry $regions {
  lassign $entry name box
  lassign $box lx ly ux uy
  set region [$block findRegion $name]
  foreach inst [$region getRegionInsts] {
    set cell [$inst getBBox]
    if {[um [$cell xMin]] < $lx - 1e-6 || [um [$cell xMax]] > $ux + 1e-6 ||
        [um [$cell yMin]] < $ly - 1e-6 || [um [$cell yMax]] > $uy + 1e-6} {
      error "[$inst getName] lies outside the region $name"
    }
  }
}
estimate_parasitics -placement
set coverage [check_timing_setup $out/setup.log]

# CONGESTION
# A global route of the placed top, with overflow allowed, gives the load of
# the channels and strips.
set log $out/global_route.log
log_begin $log
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
log_end

# Crowded gcell edges from the report, with those of no capacity apart. These
# lie over the partitions, whose abstract blocks Metal1 to Metal5 and leaves
# no track across, where a route reaches a pin or cuts across. The worst of
# the others is the one with the most wires over its tracks.
proc read_congestion {report} {
  if {![file exists $report]} {
    return [dict create edges none overflow none blocked none worst none]
  }
  set summary [dict create edges 0 overflow 0 blocked 0 worst {}]
  set worst 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      dict incr summary edges
      dict incr summary overflow [expr {$usage - $capacity}]
      if {$capacity == 0} {
        dict incr summary blocked
      }
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y] && $capacity > 0 && $usage - $capacity > $worst} {
      set worst [expr {$usage - $capacity}]
      dict set summary worst [format "%d wires on %d tracks at (%.1f, %.1f) um" $usage $capacity $x $y]
    }
  }
  close $channel
  return $summary
}
set congestion [read_congestion $out/congestion.rpt]

# STRIP LOAD
# For each strip and channel, the most nets that cross one cut across it on
# its routing layers, against the tracks those layers give over its width. The
# cuts stand every gcell-sized step along the strip.
set guides [dict create HORIZONTAL {} VERTICAL {}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    dict lappend guides [$layer getDirection] [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc strip_load {direction band step} {
  global guides
  lassign $band lx ly ux uy
  set most 0
  if {$direction eq "HORIZONTAL"} {
    set from $lx
    set to $ux
  } else {
    set from $ly
    set to $uy
  }
  for {set cut [expr {$from + $step / 2}]} {$cut < $to} {set cut [expr {$cut + $step}]} {
    set nets [dict create]
    foreach guide [dict get $guides $direction] {
      lassign $guide name gx1 gy1 gx2 gy2
      if {$direction eq "HORIZONTAL"} {
        set crosses [expr {$gx1 < $cut && $gx2 > $cut && ($gy1 + $gy2) / 2 > $ly && ($gy1 + $gy2) / 2 < $uy}]
      } else {
        set crosses [expr {$gy1 < $cut && $gy2 > $cut && ($gx1 + $gx2) / 2 > $lx && ($gx1 + $gx2) / 2 < $ux}]
      }
      if {$crosses} {
        dict set nets $name 1
      }
    }
    set most [expr {max($most, [dict size $nets])}]
  }
  return $most
}

# Tracks of the signal layers that run along the strip, inside its band.
proc strip_tracks {direction band} {
  set block [ord::get_db_block]
  lassign $band lx ly ux uy
  set tracks 0
  foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$direction eq "HORIZONTAL"} {
      set positions [$grid getGridY]
      set low [ord::microns_to_dbu $ly]
      set high [ord::microns_to_dbu $uy]
    } else {
      set positions [$grid getGridX]
      set low [ord::microns_to_dbu $lx]
      set high [ord::microns_to_dbu $ux]
    }
    foreach position $positions {
      if {$position > $low && $position < $high} {
        incr tracks
      }
    }
  }
  return $tracks
}

set box0 [[lindex $parts 0] getBBox]
set box1 [[lindex $parts 1] getBBox]
set box2 [[lindex $parts 2] getBBox]
set box3 [[lindex $parts 3] getBBox]
set strips [list \
  "notch strip, south" HORIZONTAL [list [um [$core xMin]] $notch_y $notch_x [um [$box0 yMin]]] \
  "north strip" HORIZONTAL [list [um [$core xMin]] [um [$box0 yMax]] [um [$core xMax]] [um [$core yMax]]] \
  "channel u_part2, u_part3" HORIZONTAL [list [um [$box3 xMin]] [um [$box3 yMax]] [um [$box3 xMax]] [um [$box2 yMin]]] \
  "channel u_part0, u_part1" VERTICAL [list [um [$box0 xMax]] [um [$box0 yMin]] [um [$box1 xMin]] [um [$box0 yMax]]] \
  "channel u_part1, u_part2" VERTICAL [list [um [$box1 xMax]] [um [$box1 yMin]] [um [$box2 xMin]] [um [$box1 yMax]]] \
  "east strip" VERTICAL [list [um [$box2 xMax]] [um [$core yMin]] [um [$core xMax]] [um [$box2 yMax]]] \
  "notch strip, west" VERTICAL [list $notch_x [um [$core yMin]] [um [$box3 xMin]] [um [$box0 yMin]]]]
set loads {}
foreach {name direction band} $strips {
  lappend loads [list $name [strip_load $direction $band 7.2] [strip_tracks $direction $band]]
}

# REPORTS
set report [open $out/../place_timing.txt w]
puts $report [format "%-40s %10.3f ns" "worst setup slack, slow corner" [worst_slack -max]]
puts $report [format "%-40s %10.3f ns" "total negative setup slack" [total_negative_slack -max]]
puts $report [format "%-40s %10.3f ns" "worst hold slack, slow corner" [worst_slack -min]]
puts $report [format "%-40s %10d" "scan flops" [dict get $scan flops]]
puts $report [format "%-40s %10d" "flops kept plain (TAP)" [dict get $scan kept]]
foreach entry $regions {
  lassign $entry name box count
  puts $report [format "%-40s %s, %d cells" "region $name" $box $count]
}
puts $report [format "%-40s %s" "global route, crowded gcell edges" [dict get $congestion edges]]
puts $report [format "%-40s %s" "  of them over the partitions" [dict get $congestion blocked]]
puts $report [format "%-40s %s" "  wires over their tracks" [dict get $congestion overflow]]
puts $report [format "%-40s %s" "  most crowded" [dict get $congestion worst]]
foreach entry $loads {
  lassign $entry name nets tracks
  puts $report [format "%-40s %4d nets, %4d tracks" "  across the $name" $nets $tracks]
}
puts $report [format "%-40s %s" "bound by exceptions only" [dict get $coverage bounded]]
set open_parts [lsort -unique [lmap entry [dict get $coverage open_pins] {lindex [split [lindex $entry end] /] 0}]]
puts $report [format "%-40s %d, from %s" "outputs from pins without arcs" [llength [dict get $coverage open_pins]] [join $open_parts {, }]]
close $report
show $out/../place_timing.txt
log_begin $out/reports.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
log_end

write_db $out/place.odb
write_def $out/../placed.def
write_verilog $out/place.v
