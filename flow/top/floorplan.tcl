source [file join [file dirname [info script]] setup.tcl]

read_top_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $part]
if {$master eq "NULL"} {
  error "no LEF view of $part"
}
set site [[lindex [[$db findLib sg13g2_stdcell] getSites] 0] getName]
set site_master [[$db findLib sg13g2_stdcell] findSite $site]
set step_x [um [$site_master getWidth]]
set step_y [um [$site_master getHeight]]

# PLAN
# Widths across the die snap to the sites and rows. A channel rounds down so
# that it stays within its 40 um. The two strips along the notch carry the
# control buses and the partitions' scan wires and are 60 um wide.
set widths [dict create control 300.0 channel 40.0 strip 40.0 notch_strip 60.0]
set part_width [um [$master getWidth]]
set part_height [um [$master getHeight]]
set control_width [snap_near [dict get $widths control] $step_x]
set channel_x [snap_down [dict get $widths channel] $step_x]
set channel_y [snap_down [dict get $widths channel] $step_y]
set strip_x [snap_near [dict get $widths strip] $step_x]
set strip_y [snap_near [dict get $widths strip] $step_y]
set notch_strip_x [snap_near [dict get $widths notch_strip] $step_x]
set notch_strip_y [snap_near [dict get $widths notch_strip] $step_y]
set halo_x [expr {4 * $step_x}]
set halo_y $step_y
set margin_x [expr {16 * $step_x}]
set margin_y [expr {2 * $step_y}]

# Core coordinates, west to east and south to north. The leg has a strip under
# u_part3, where its outputs turn west towards the notch. The strip west of
# u_part3 is wider than the channel above it, so the notch's inner corner lies
# under the east end of u_part1.
set x0 $margin_x
set y0 $margin_y
set part_x(0) [expr {$x0 + $control_width}]
set part_x(1) [expr {$part_x(0) + $part_width + $channel_x}]
set part_x(2) [expr {$part_x(1) + $part_width + $channel_x}]
set part_x(3) $part_x(2)
set part_y(3) [expr {$y0 + $strip_y}]
set arm_y [expr {$part_y(3) + $part_height + $channel_y}]
foreach index {0 1 2} {
  set part_y($index) $arm_y
}
set x1 [expr {$part_x(2) + $part_width + $strip_x}]
set y1 [expr {$arm_y + $part_height + $strip_y}]
set leg_x [expr {$part_x(2) - $notch_strip_x}]
set notch_y [expr {$arm_y - $notch_strip_y}]

proc outline {lx ly ux uy notch_x notch_y} {
  return [list $notch_x $ly $ux $ly $ux $uy $lx $uy $lx $notch_y $notch_x $notch_y]
}
set core_outline [outline $x0 $y0 $x1 $y1 $leg_x $notch_y]
set die_outline [outline 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}] \
  [expr {$leg_x - $margin_x}] [expr {$notch_y - $margin_y}]]
lassign $die_outline die_leg_x - die_x1 - - die_y1 - - - die_notch_y

initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline

# TRACKS
# Metal1 to Metal5 on the cells' grid, 0.48 across and 0.42 up, as in the
# partition, so that its pins lie on the top's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PARTITIONS
foreach index {0 1 2 3} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL" || [$inst getMaster] ne $master} {
    error "u_part$index is not an instance of $part"
  }
  place_macro -macro_name u_part$index -location [list $part_x($index) $part_y($index)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
if {[llength [block_instances]] != 4} {
  error "the top holds [llength [block_instances]] blocks, not the four partitions"
}

check_macros
check_inside_die

# ROWS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $leg_x - 1e-6 && [um [$box yMin]] < $notch_y - 1e-6} {
    error "row [$row getName] lies in the notch"
  }
}

# PIN POSITIONS OF THE PARTITION
# Centres of a group of the partition's pins in its own coordinates, sorted
# along the edge, and the pitch between them.
proc part_pins {pattern axis} {
  global master
  set found {}
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      if {$axis eq "x"} {
        lappend found [list [$mterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      } else {
        lappend found [list [$mterm getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  if {![llength $found]} {
    error "the partition has no pins $pattern"
  }
  return [lsort -real -index 1 $found]
}

proc pitch_of {pins} {
  set first [lindex $pins 0 1]
  set last [lindex $pins end 1]
  return [expr {($last - $first) / max(1, [llength $pins] - 1)}]
}

proc top_port {port index} {
  regsub {^(sin|sout)_} $port "\\1${index}_" name
  return $name
}

# Pins on the north edge and the notch's south-facing edge are on Metal2, those
# on the west-facing edges on Metal3, each on a track of its layer.
set sin_pins [part_pins sin_* x]
set sout_pins [part_pins sout_* x]
set sin_pitch [snap_near [pitch_of $sin_pins] 0.48]
set sout_pitch_x [snap_near [pitch_of $sout_pins] 0.48]
set sout_pitch_y [snap_near [pitch_of $sout_pins] 0.42]
set corner_gap [expr {$notch_strip_x / 2}]
set east_gap [expr {$strip_x / 2}]
set leg_gap [expr {$strip_y / 2}]

# A pin is the least rectangle that its layer allows, inside the die with one
# end on the edge. The placer's snap to the boundary goes to the bounding box
# of the die, not to the notch, so it is not used. The router takes the notch
# for an obstruction and a pin that touches it for a short, so a pin on a
# notch edge stands the layer's spacing inside it.
proc pin_at {name layer x y inward} {
  global notch_setback
  set shape [[[ord::get_db] getTech] findLayer $layer]
  set width [um [$shape getWidth]]
  set area [expr {[$shape getArea] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  set length [expr {ceil(max(2 * $width, $area / $width) / 0.01) * 0.01}]
  set setback [um [$shape getSpacing]]
  set notch_setback [expr {max($notch_setback, $setback)}]
  switch $inward {
    south {
      set centre [list $x [expr {$y - $length / 2}]]
      set size [list $width $length]
    }
    north {
      set centre [list $x [expr {$y + $setback + $length / 2}]]
      set size [list $width $length]
    }
    east {
      set centre [list [expr {$x + $setback + $length / 2}] $y]
      set size [list $length $width]
    }
  }
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
}

set notch_setback 0.0

# Stripes 0 to 2 enter straight above their partition's inputs, and outputs 0
# and 1 leave straight below their partition onto the notch edge.
foreach index {0 1 2} {
  foreach pin $sin_pins {
    lassign $pin name x
    pin_at [top_port $name $index] Metal2 [expr {$part_x($index) + $x}] $die_y1 south
  }
}
foreach index {0 1} {
  foreach pin $sout_pins {
    lassign $pin name x
    pin_at [top_port $name $index] Metal2 [expr {$part_x($index) + $x}] $die_notch_y north
  }
}

# Stripe 3 enters at the north-east corner, in the partition's order from the
# west.
set x [expr {$die_x1 - $east_gap - ([llength $sin_pins] - 1) * $sin_pitch}]
foreach pin $sin_pins {
  pin_at [top_port [lindex $pin 0] 3] Metal2 $x $die_y1 south
  set x [expr {$x + $sin_pitch}]
}

# Output 2 leaves on the notch edge half a notch strip west of the inner
# corner, and output 3 rises along the notch's inner edge from the middle of
# the strip under u_part3.
set x [expr {$die_leg_x - $corner_gap - ([llength $sout_pins] - 1) * $sout_pitch_x}]
foreach pin $sout_pins {
  pin_at [top_port [lindex $pin 0] 2] Metal2 $x $die_notch_y north
  set x [expr {$x + $sout_pitch_x}]
}
set y [snap_near [expr {$y0 + $leg_gap}] 0.42]
foreach pin $sout_pins {
  pin_at [top_port [lindex $pin 0] 3] Metal3 $die_leg_x $y east
  set y [expr {$y + $sout_pitch_y}]
}

# Clock and reset at the middle of the north edge.
set middle [snap_near [expr {$die_x1 / 2}] 0.48]
pin_at clk Metal2 $middle $die_y1 south
pin_at rst_n Metal2 [expr {$middle + 4 * 0.48}] $die_y1 south

# AHB-Lite, JTAG, frame_sync and scan on the west edge.
set west {ahb_* hclk hresetn tck tms tdi tdo trst_n frame_sync scan_en test_mode scan_in* scan_out*}
set_io_pin_constraint -pin_names [get_ports $west] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# PIN CHECK
# Every port is placed on the edge that its group belongs to, and no two pins
# on one layer touch.
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [[lindex $bpins 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc pin_edge {box} {
  global die_leg_x die_x1 die_y1 die_notch_y notch_setback
  lassign $box lx ly ux uy
  if {abs($uy - $die_y1) < 1e-6} { return north }
  if {abs($lx) < 1e-6} { return west }
  if {$ly > $die_notch_y && $ly - $die_notch_y < $notch_setback + 1e-6 && $ux <= $die_leg_x} { return notch_south }
  if {$lx > $die_leg_x && $lx - $die_leg_x < $notch_setback + 1e-6 && $uy <= $die_notch_y} { return notch_west }
  return other
}

set groups [list]
foreach index {0 1 2 3} {
  lappend groups sin${index}_* north
}
lappend groups sout0_* notch_south sout1_* notch_south sout2_* notch_south sout3_* notch_west
lappend groups clk north rst_n north
foreach pattern $west {
  lappend groups $pattern west
}
set faults {}
set summary {}
set placed {}
foreach {pattern edge} $groups {
  set low {}
  set high {}
  set count 0
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set box [pin_box $name]
    if {![llength $box]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[pin_edge $box] ne $edge} {
      lappend faults "$name at $box is on the [pin_edge $box] edge, not the $edge edge"
    }
    lappend placed $name
    lassign $box lx ly ux uy
    set along [expr {$edge in {west notch_west} ? ($ly + $uy) / 2 : ($lx + $ux) / 2}]
    if {$low eq "" || $along < $low} { set low $along }
    if {$high eq "" || $along > $high} { set high $along }
    incr count
  }
  lappend summary [list $pattern $edge $count $low $high]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend faults "[$bterm getName] belongs to no pin group"
  }
}
foreach {index} {0 1 2} {
  foreach pin $sin_pins {
    set box [pin_box [top_port [lindex $pin 0] $index]]
    if {[llength $box] && ([lindex $box 0] < $part_x($index) || [lindex $box 2] > $part_x($index) + $part_width)} {
      lappend faults "[top_port [lindex $pin 0] $index] is not above u_part$index"
    }
  }
}
set shapes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}
dict for {layer boxes} $shapes {
  set boxes [lsort -integer -index 0 $boxes]
  set count [llength $boxes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] ax1 ay1 ax2 ay2 name
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] bx1 by1 bx2 by2 other
      if {$bx1 > $ax2} {
        break
      }
      if {$ay1 <= $by2 && $by1 <= $ay2} {
        lappend faults "$name and $other touch on $layer"
      }
    }
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 39] \n]
  error "[llength $faults] pin faults"
}

connect_supplies
check_supplies

# REPORT
set report [open $out/floorplan.txt w]
puts $report [format "%-28s %s" "die outline" [lmap value $die_outline {format %.2f $value}]]
puts $report [format "%-28s %s" "core outline" [lmap value $core_outline {format %.2f $value}]]
puts $report [format "%-28s %10.2f x %.2f um" "partition" $part_width $part_height]
puts $report [format "%-28s %10.2f um" "control column" $control_width]
puts $report [format "%-28s %10.2f x %.2f um" "channels" $channel_x $channel_y]
puts $report [format "%-28s %10.2f x %.2f um" "strips" $strip_x $strip_y]
puts $report [format "%-28s %10.2f x %.2f um" "notch strips" $notch_strip_x $notch_strip_y]
foreach index {0 1 2 3} {
  set box [[$block findInst u_part$index] getBBox]
  puts $report [format "%-28s %10.2f %10.2f %10.2f %10.2f %s" u_part$index \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$block findInst u_part$index] getOrient]]
}
set areas [list \
  "control column" [list $x0 $notch_y $part_x(0) $y1] \
  "north strip" [list $x0 [expr {$arm_y + $part_height}] $x1 $y1] \
  "east strip" [list [expr {$part_x(2) + $part_width}] $y0 $x1 [expr {$arm_y + $part_height}]] \
  "notch strip, south" [list $part_x(0) $notch_y $leg_x $arm_y] \
  "notch strip, west" [list $leg_x $y0 $part_x(3) $arm_y] \
  "strip under u_part3" [list $part_x(3) $y0 [expr {$part_x(3) + $part_width}] $part_y(3)] \
  "channel u_part0, u_part1" [list [expr {$part_x(0) + $part_width}] $arm_y $part_x(1) [expr {$arm_y + $part_height}]] \
  "channel u_part1, u_part2" [list [expr {$part_x(1) + $part_width}] $arm_y $part_x(2) [expr {$arm_y + $part_height}]] \
  "channel u_part2, u_part3" [list $part_x(2) [expr {$part_y(3) + $part_height}] [expr {$part_x(2) + $part_width}] $arm_y]]
foreach {name rect} $areas {
  puts $report [format "%-28s %10.2f %10.2f %10.2f %10.2f" $name {*}$rect]
}
puts $report ""
puts $report [format "%-16s %-12s %6s %10s %10s" pins edge count from to]
foreach row $summary {
  lassign $row pattern edge count low high
  puts $report [format "%-16s %-12s %6d %10.2f %10.2f" $pattern $edge $count $low $high]
}
close $report
show $out/floorplan.txt

write_db $out/floorplan.odb
