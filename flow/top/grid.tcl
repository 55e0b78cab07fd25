source [file join [file dirname [info script]] setup.tcl]

read_top_views 0
read_db $::env(DB)
connect_supplies

set block [ord::get_db_block]
set parts [part_instances]
if {[llength $parts] != 4} {
  error "found [llength $parts] partitions, not four"
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails under the rows, joined by stacked vias to TopMetal1 straps and
# on to TopMetal2 straps across the whole die. The partitions take 96% of the
# current, and it reaches them over the horizontal TopMetal2 straps, which
# the vertical TopMetal1 straps of the control column, the channels and the
# strips feed from the taps: over a partition the top has no TopMetal1, and
# the partition's own straps are 2.2 um every 75.6 um. With 2.2 um TopMetal1
# every 30 um and 4 um TopMetal2 the drop reached 2.8%; 4 um TopMetal1 every
# 16 um, two or three straps of each net in a channel, and TopMetal2 5.0 um
# wide with 3.0 um between the nets bring it under 1%.
# The TopMetal2 straps are 5.0 um wide and no wider: the kit's rule TM2.bR
# asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
# run of more than 50 um, and the two nets of a 16 um pitch stand 3.0 um
# apart. checks/topmetal2.mk holds the top's GDS to that rule.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 16.0 -offset 2.0 -extend_to_boundary

# A stack of vias from a rail to a TopMetal1 strap is one cut wide and on the
# tracks. At the strap's width it would close five tracks of each of Metal2 to
# Metal5 along every strip and channel, where the top's buses need them, and a
# rail there feeds only a few cells.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1 -ongrid {Metal2 Metal3 Metal4 Metal5}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps, which the top's TopMetal2 straps
# cross and drop onto. The grid builder would run the top's own TopMetal1
# straps across the partitions and onto their pins of the other net, so a
# TopMetal1 blockage over each partition stands while the grid is built.
define_pdn_grid -macro -name partitions -cells $part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set blockages {}
foreach inst $parts {
  set box [$inst getBBox]
  lappend blockages [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECKS
set failed {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt} result] || $result == 0} {
    lappend failed $net
  }
}
if {[llength $failed]} {
  error "the power grid of $failed is not connected, see $out"
}
check_supplies

# Each partition's supply pins meet the top's TopMetal2 straps through vias on
# both nets.
proc via_top {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

proc count_part_vias {} {
  global parts
  set block [ord::get_db_block]
  set counts [dict create]
  foreach net {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [via_top $wire] eq "TopMetal2"} {
          set box [$wire getBox]
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst $parts {
      set box [$inst getBBox]
      set count 0
      foreach cut $cuts {
        lassign $cut lx ly ux uy
        if {$lx >= [$box xMin] && $ux <= [$box xMax] && $ly >= [$box yMin] && $uy <= [$box yMax]} {
          incr count
        }
      }
      dict set counts [$inst getName] $net $count
    }
  }
  return $counts
}
# Over a partition the top has no TopMetal1 of its own, and each of its vias
# there lands on a supply pin of its own net and touches none of the other.
proc part_pin_boxes {inst net} {
  set boxes {}
  set origin [$inst getLocation]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend boxes [list [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
            [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
        }
      }
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc check_part_cover {} {
  global parts
  set block [ord::get_db_block]
  set faults {}
  foreach inst $parts {
    set outline [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    set pins [dict create VDD [part_pin_boxes $inst VDD] VSS [part_pin_boxes $inst VSS]]
    foreach net {VDD VSS} {
      set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          set box [$wire getBox]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![overlaps $rect $outline]} {
            continue
          }
          if {![$wire isVia]} {
            if {[[$wire getTechLayer] getName] ne "TopMetal2"} {
              lappend faults "[$inst getName]: $net [[$wire getTechLayer] getName] wire at $rect"
            }
            continue
          }
          set landed 0
          foreach pin [dict get $pins $net] {
            if {[inside $rect $pin]} {
              set landed 1
            }
          }
          foreach pin [dict get $pins $other] {
            if {[overlaps $rect $pin]} {
              set landed 0
            }
          }
          if {!$landed} {
            lappend faults "[$inst getName]: $net via at $rect is not on a $net pin alone"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply shapes of the top meet the partitions wrongly"
  }
}
check_part_cover

set part_vias [count_part_vias]
set faults {}
dict for {name nets} $part_vias {
  dict for {net count} $nets {
    if {$count == 0} {
      lappend faults "$name has no $net via onto its supply pins"
    }
  }
}
if {[llength $faults]} {
  puts [join $faults \n]
  error "[llength $faults] partition supplies are not joined to the grid"
}

# TAPS
# Six VDD and six VSS taps on TopMetal2, three on the north edge and three on
# the east edge, each where the grid carries its current on into the die. On
# the north edge the TopMetal2 straps run along the edge, so a tap stands at
# the north end of a column of TopMetal1: the middle of the control column and
# of the two channels between the partitions. On the east edge each tap feeds
# the straps that run west: at the middle of u_part2, of the channel above
# u_part3 and of u_part3. A tap on the north edge over a partition fed the die
# through the 2.2 um TopMetal1 straps of a channel alone.
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
foreach index {0 1 2 3} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL"} {
    error "no instance u_part$index"
  }
  set box [$inst getBBox]
  set part_box($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign $part_box(0) p0_lx p0_ly p0_ux p0_uy
lassign $part_box(1) p1_lx p1_ly p1_ux p1_uy
lassign $part_box(2) p2_lx p2_ly p2_ux p2_uy
lassign $part_box(3) p3_lx p3_ly p3_ux p3_uy
# Positions along the north edge from the west, then down the east edge
set positions [list \
  [expr {([um [$core xMin]] + $p0_lx) / 2}] \
  [expr {($p0_ux + $p1_lx) / 2}] \
  [expr {($p1_ux + $p2_lx) / 2}] \
  [expr {$die_x1 + $die_y1 - ($p2_ly + $p2_uy) / 2}] \
  [expr {$die_x1 + $die_y1 - ($p3_uy + $p2_ly) / 2}] \
  [expr {$die_x1 + $die_y1 - ($p3_ly + $p3_uy) / 2}]]

# The TopMetal2 wires of a net as {lx ly ux uy} in microns.
proc strap_boxes {net} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        set box [$wire getBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

# The point of the net's TopMetal2 nearest to the wanted edge position. On the
# north edge it is on the highest strap over x, on the east edge at the east
# end of the strap nearest to y.
proc tap_on {net position} {
  global die_x1 die_y1
  set best {}
  set best_score {}
  foreach box [strap_boxes $net] {
    lassign $box lx ly ux uy
    set y [expr {($ly + $uy) / 2}]
    if {$position <= $die_x1} {
      if {$position < $lx || $position > $ux} {
        continue
      }
      set point [list $position $y]
      set score [expr {$die_y1 - $y}]
    } else {
      set wanted [expr {$die_y1 - ($position - $die_x1)}]
      set point [list [expr {$ux - ($uy - $ly) / 2}] $y]
      set score [expr {abs($y - $wanted) + ($die_x1 - $ux)}]
    }
    if {$best_score eq "" || $score < $best_score} {
      set best $point
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 wire of $net near edge position $position"
  }
  return $best
}

set taps [dict create VDD {} VSS {}]
foreach position $positions {
  foreach net {VDD VSS} {
    dict lappend taps $net [tap_on $net $position]
  }
}

# The sign-off configuration includes this file as signoff/irc_top.sources.toml,
# which make compares with it.
set sources [open $out/../power_sources.toml w]
puts $sources "# Supply taps of the top on TopMetal2, six for each net along the north and"
puts $sources "# east edges. Generated by flow/top/grid.tcl; make sources-top copies it here."
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $taps $net] {
    lappend points [format {["TopMetal2", %.2f, %.2f]} {*}$point]
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
show $out/../power_sources.toml

set report [open $out/grid.txt w]
dict for {name nets} $part_vias {
  puts $report [format "%-28s VDD %6d  VSS %6d" "$name vias to TopMetal2" [dict get $nets VDD] [dict get $nets VSS]]
}
foreach net {VDD VSS} {
  foreach point [dict get $taps $net] {
    puts $report [format "%-28s %10.2f %10.2f" "$net tap" {*}$point]
  }
}
close $report
show $out/grid.txt

write_db $out/grid.odb
