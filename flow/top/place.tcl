source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

read_top_views
read_db $::env(DB)
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal Metal2-TopMetal1
set_dont_use $dont_use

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

# PORT BUFFERS
# Every port that switches in some mode gets a buffer of its own, the clocks
# aside, whose trees come later. The buffers of the stripe inputs join their
# registers' fences below.
buffer_all_ports {clk hclk tck}
set_opt_config -keep_port_buffers 1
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

# The registers with the gates in front of them that feed nothing else, such as
# the load enables of the exchange stages. Fenced without them, the gates are
# pushed outside the fence and pull two wires a register along the strip.
proc with_own_fanin {registers {levels 3}} {
  set group [dict create]
  foreach inst $registers {
    dict set group [$inst getName] $inst
  }
  for {set level 0} {$level < $levels} {incr level} {
    set added 0
    dict for {name inst} $group {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $group [$cell getName]] ||
              [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
            continue
          }
          set own 1
          foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]]} {
              set own 0
            }
            foreach load [[$output getNet] getITerms] {
              if {$load ne $output && ![dict exists $group [[$load getInst] getName]]} {
                set own 0
              }
            }
          }
          if {$own} {
            dict set group [$cell getName] $cell
            incr added
          }
        }
      }
    }
    if {!$added} {
      break
    }
  }
  return [dict values $group]
}

# A fence keeps its members inside its box. An exclusive one also keeps all
# other cells out.
proc fence {name box members {type EXCLUSIVE}} {
  if {![llength $members]} {
    error "the region $name has no members"
  }
  set box [lmap value $box {format %.2f $value}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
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

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Top input registers of stripes 0 to 2 in the strip along the north edge,
# under the stripe's ports. Those of stripe 3 stand at the north end of the
# strip east of u_part2, as densely as the others, so that its wires to
# u_part3 take that strip and not the channel west of u_part2, which is the
# shorter way to the west end of u_part3's inputs.
foreach index {0 1 2} {
  lassign [port_box sin${index}_*] lx - ux -
  set members [with_own_fanin [instances_matching "^top_(data|valid|user|last)\\\[$index\\\]"]]
  lappend regions [fence top_inputs_$index [list $lx $part_top $ux $core_top] $members]
  set input_fill [expr {[cell_area $members] / (($ux - $lx) * ($core_top - $part_top))}]
}
set members [with_own_fanin [instances_matching "^top_(data|valid|user|last)\\\[3\\\]"]]
set east_edge [um [[[lindex $parts 2] getBBox] xMax]]
set depth [expr {[cell_area $members] / $input_fill / ([um [$core xMax]] - $east_edge)}]
lappend regions [fence top_inputs_3 [list $east_edge [expr {$core_top - $depth}] [um [$core xMax]] $core_top] $members]

# Exchange between u_part2 and u_part3. The path runs from u_part2's east pins
# down the east strip, west along the strip under u_part3 and up the strip west
# of it to u_part3's west pins near its south end, about a partition's width
# and height. The channel above u_part3 is left to the outputs of u_part2 and
# the inputs of u_part3. The two register stages of each direction stand at
# the thirds of the path, each group on a stretch of strip that its cells fill
# to a fifth, so that the wires passing along the strip keep their tracks.
set sender [lindex $parts 2]
set receiver [lindex $parts 3]
lassign [pin_box $sender xe_*] - east_low - east_high
lassign [pin_box $receiver xw_*] - west_low - west_high
set east_y [expr {($east_low + $east_high) / 2}]
set west_y [expr {($west_low + $west_high) / 2}]
set sender_box [$sender getBBox]
set receiver_box [$receiver getBBox]
set east_strip [list [um [$sender_box xMax]] [um [$core yMin]] [um [$core xMax]] [um [$sender_box yMax]]]
set under_strip [list [um [$receiver_box xMin]] [um [$core yMin]] [um [$receiver_box xMax]] [um [$receiver_box yMin]]]
set west_strip [list $notch_x [um [$core yMin]] [um [$receiver_box xMin]] [um [$receiver_box yMax]]]
set east_x [expr {([lindex $east_strip 0] + [lindex $east_strip 2]) / 2}]
set west_x [expr {([lindex $west_strip 0] + [lindex $west_strip 2]) / 2}]
set under_y [expr {([lindex $under_strip 1] + [lindex $under_strip 3]) / 2}]
set path [list $east_x $east_y $east_x $under_y $west_x $under_y $west_x $west_y]
set path_strips [list $east_strip $under_strip $west_strip]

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

# The point at a distance along the path, and the index of its leg.
proc path_at {path distance} {
  set count [expr {[llength $path] / 2 - 1}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $path [expr {2 * $index}] [expr {2 * $index + 3}]] ax ay bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $leg} {
      set share [expr {$distance / $leg}]
      return [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}] $index]
    }
    set distance [expr {$distance - $leg}]
  }
  error "the distance lies beyond the path"
}

set length [path_length $path]
set fill 0.2
foreach third {1 2} {
  # East stage 0 and west stage 1 share the first third from u_part2.
  set east_stage [expr {$third - 1}]
  set west_stage [expr {2 - $third}]
  set members [with_own_fanin [concat \
    [instances_matching "^u_edge_xchg\\.east_(data|row|valid)\\\[$east_stage\\\]\\\[2\\\]"] \
    [instances_matching "^u_edge_xchg\\.west_(data|row|valid)\\\[$west_stage\\\]\\\[2\\\]"]]]
  lassign [path_at $path [expr {$length * $third / 3}]] x y leg
  lassign [lindex $path_strips $leg] lx ly ux uy
  if {$leg % 2 == 0} {
    set reach [expr {[cell_area $members] / $fill / ($ux - $lx) / 2}]
    set box [list $lx [expr {max($y - $reach, $ly)}] $ux [expr {min($y + $reach, $uy)}]]
  } else {
    set reach [expr {[cell_area $members] / $fill / ($uy - $ly) / 2}]
    set box [list [expr {max($x - $reach, $lx)}] $ly [expr {min($x + $reach, $ux)}] $uy]
  }
  lappend regions [fence exchange_$third $box $members]
}

# The links between u_part0 and u_part1 and between u_part1 and u_part2 cross
# one channel. Both stages of both directions stand in the channel between the
# sender's east pins and the receiver's west pins, so that their wires cross it
# and leave its tracks to the buses that run up to the partitions' west pins.
# Half of the rows in their stretch is left free. The fence lets other cells
# in, so that the buffers of the clock tree, the reset, scan enable and hold
# repair stand among the registers they serve, and their wires stay short in
# a channel whose tracks run the other way.
set fill 0.5
foreach link {0 1} {
  set west_part [lindex $parts $link]
  set east_part [lindex $parts [expr {$link + 1}]]
  set members [with_own_fanin [concat \
    [instances_matching "^u_edge_xchg\\.east_(data|row|valid)\\\[\[01\]\\\]\\\[$link\\\]"] \
    [instances_matching "^u_edge_xchg\\.west_(data|row|valid)\\\[\[01\]\\\]\\\[$link\\\]"]]]
  lassign [pin_box $west_part xe_*] - east_low - east_high
  lassign [pin_box $east_part xw_*] - west_low - west_high
  set y [expr {(min($east_low, $west_low) + max($east_high, $west_high)) / 2}]
  set west [um [[$west_part getBBox] xMax]]
  set east [um [[$east_part getBBox] xMin]]
  set reach [expr {[cell_area $members] / $fill / ($east - $west) / 2}]
  set box [list $west [expr {max($y - $reach, [um [[$west_part getBBox] yMin]])}] $east [expr {$y + $reach}]]
  lappend regions [fence exchange_link_$link $box $members INCLUSIVE]
}

# GLOBAL PLACEMENT
# Timing-driven at the slow corner with the partitions' slow view and the
# constraints' derates and uncertainty. The clock is still ideal. The top's
# rows are mostly free, so repairs may spend area on time: the core reset runs
# to registers up to 8 mm from its synchronizer.
set_opt_config -area_per_period 20
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The placer may end with a few cells deep inside a partition, drawn there by
# the timing weights of the partitions' pins. Legalized now, every load of the
# trees below stands in a free area.
detailed_placement

# BUFFER TREES
# The core reset, scan enable and test mode reach registers and partition pins
# all over the die, the reset up to 8 mm from its synchronizer. Buffered for
# slew alone the reset became a chain of fifty buffers that missed recovery by
# more than a nanosecond, scan enable sent dozens of branches up the channels
# between the partitions, and test_mode, which no repair buffers as it is held
# in every mode, was routed straight across u_part0. Each gets a tree of its
# own. Its loads are sorted into the free areas around the partitions, each a
# rectangle: the control column, the strips and the channels, the north strip
# cut at the channels and the middle of u_part2. A spine along the southern
# notch strip and the channel above u_part3, with branches up the control
# column, the channels and the east strip and down the strip west of u_part3,
# reaches every area, and each area has a buffer where the spine or a branch
# meets it. Within an area the loads
# are halved by place until eight groups or fewer hang from each buffer, and
# every buffer stands at the corner of its group's box that faces its driver,
# so that no way to a load turns back and no wire runs across a partition. The
# buffers are kept, and the repairs add repeaters on the long wires between
# them.
set box0 [[lindex $parts 0] getBBox]
set box1 [[lindex $parts 1] getBBox]
set box2 [[lindex $parts 2] getBBox]
set box3 [[lindex $parts 3] getBBox]
set spine_y [expr {([um [$box3 yMax]] + [um [$box2 yMin]]) / 2}]
set column_x [expr {([um [$core xMin]] + [um [$box0 xMin]]) / 2}]
set leg_x [expr {($notch_x + [um [$box3 xMin]]) / 2}]
set east_x [expr {([um [$box2 xMax]] + [um [$core xMax]]) / 2}]
set north_y [expr {([um [$box0 yMax]] + [um [$core yMax]]) / 2}]
set channel_x(0) [expr {([um [$box0 xMax]] + [um [$box1 xMin]]) / 2}]
set channel_x(1) [expr {([um [$box1 xMax]] + [um [$box2 xMin]]) / 2}]
set middle_x(2) [expr {([um [$box2 xMin]] + [um [$box2 xMax]]) / 2}]
set zones [list \
  [list [list [um [$core xMin]] $notch_y [um [$box0 xMin]] [um [$core yMax]]] [list $column_x $spine_y]] \
  [list [list [um [$core xMin]] [um [$box0 yMax]] $channel_x(0) [um [$core yMax]]] [list $column_x $north_y]] \
  [list [list $channel_x(0) [um [$box0 yMax]] $channel_x(1) [um [$core yMax]]] [list $channel_x(0) $north_y]] \
  [list [list $channel_x(1) [um [$box0 yMax]] $middle_x(2) [um [$core yMax]]] [list $channel_x(1) $north_y]] \
  [list [list $middle_x(2) [um [$box0 yMax]] [um [$core xMax]] [um [$core yMax]]] [list $east_x $north_y]] \
  [list [list [um [$box0 xMax]] [um [$box0 yMin]] [um [$box1 xMin]] [um [$box0 yMax]]] [list $channel_x(0) $spine_y]] \
  [list [list [um [$box1 xMax]] [um [$box1 yMin]] [um [$box2 xMin]] [um [$box1 yMax]]] [list $channel_x(1) $spine_y]] \
  [list [list [um [$box2 xMax]] [um [$core yMin]] [um [$core xMax]] [um [$box2 yMax]]] [list $east_x $spine_y]] \
  [list [list [um [$box3 xMin]] [um [$core yMin]] [um [$box3 xMax]] [um [$box3 yMin]]] \
    [list $leg_x [expr {([um [$core yMin]] + [um [$box3 yMin]]) / 2}]]] \
  [list [list $notch_x [um [$core yMin]] [um [$box3 xMin]] [um [$box0 yMin]]] [list $leg_x $spine_y]] \
  [list [list [um [$box3 xMin]] [um [$box3 yMax]] [um [$box3 xMax]] [um [$box2 yMin]]] \
    [list [expr {[um [$box3 xMin]] + 20.0}] $spine_y]] \
  [list [list [um [$core xMin]] $notch_y $notch_x [um [$box0 yMin]]] {}]]

proc split_by_place {loads count} {
  set groups [list $loads]
  while {[llength $groups] < $count} {
    set largest [lindex [lsort -integer -decreasing -index 0 [lmap group $groups {list [llength $group] $group}]] 0 1]
    if {[llength $largest] < 2} {
      break
    }
    set xs [lmap load $largest {lindex $load 1}]
    set ys [lmap load $largest {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $largest]
    set half [expr {[llength $sorted] / 2}]
    set index [lsearch -exact $groups $largest]
    set groups [lreplace $groups $index $index [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $groups
}

# The point of a box nearest another point.
proc nearest_in {box point} {
  lassign $box lx ly ux uy
  lassign $point x y
  return [list [expr {min(max($x, $lx), $ux)}] [expr {min(max($y, $ly), $uy)}]]
}

# Where a load stands: a pin on a partition's edge counts a micron outside it.
proc load_place {iterm} {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    if {abs($x - [um [$outline xMin]]) < 1} { set x [expr {[um [$outline xMin]] - 1}] }
    if {abs($x - [um [$outline xMax]]) < 1} { set x [expr {[um [$outline xMax]] + 1}] }
    if {abs($y - [um [$outline yMin]]) < 1} { set y [expr {[um [$outline yMin]] - 1}] }
    if {abs($y - [um [$outline yMax]]) < 1} { set y [expr {[um [$outline yMax]] + 1}] }
  }
  return [list $x $y]
}

# The first area that holds a point, as {box entry}. An area without an entry,
# the southern notch strip, which carries the spine, is entered at the point
# of the spine nearest the driver. A cell that global placement left over a
# partition's edge, before legalization, counts in the nearest area.
proc zone_of {place zones} {
  lassign $place x y
  set nearest {}
  set least {}
  foreach zone $zones {
    lassign [lindex $zone 0] lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return $zone
    }
    set distance [expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}]
    if {$least eq "" || $distance < $least} {
      set nearest $zone
      set least $distance
    }
  }
  if {$least > 20.0} {
    error "no free area holds the point $place"
  }
  return $nearest
}

# A buffer of a tree at a place, driven from a parent net. The tree owns its
# buffers and nets, which the repairs leave as they are.
proc tree_buffer {parent place master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set child [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $child
  $buffer setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [lindex $place 1]]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return [list $buffer $child]
}

# The net that reaches a place from a parent net at another, along the given
# corners, with a repeater every reach of wire: a buffer of the tree drives a
# few hundred microns of wire with a sharp edge, where the slew repairs put a
# small buffer every hundred microns or so on the nets ahead of reset pins.
proc repeated {parent path master prefix reach} {
  upvar 1 buffers buffers
  set net $parent
  set left $reach
  foreach {ax ay} [lrange $path 0 end-2] {bx by} [lrange $path 2 end] {
    if {$bx eq ""} {
      break
    }
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    set done 0.0
    while {$leg - $done > $left} {
      set done [expr {$done + $left}]
      set share [expr {$done / $leg}]
      set place [list [expr {$ax + ($bx - $ax) * $share}] [expr {$ay + ($by - $ay) * $share}]]
      lassign [tree_buffer $net $place $master ${prefix}_[llength $buffers]] buffer net
      lappend buffers $buffer
      set left $reach
    }
    set left [expr {$left - ($leg - $done)}]
  }
  return $net
}

# A rectilinear way from one point to another, first along x.
proc corner_path {from to} {
  lassign $from ax ay
  lassign $to bx by
  return [list $ax $ay $bx $ay $bx $by]
}

proc build_fanout_tree {net master fanout prefix zones spine_y {reach 400.0}} {
  set driver {}
  set by_zone [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set place [load_place $iterm]
      if {[catch {zone_of $place $zones} zone]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $zone"
      }
      dict lappend by_zone $zone [list $iterm {*}$place]
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  set origin [center_of $driver]
  set buffers {}
  set pending {}

  # SPINE
  # The entries that share a branch, within a channel's width of each other,
  # hang from one buffer on the spine. From the driver the spine runs west and
  # east, each of these buffers driving the next one along it.
  set entries {}
  dict for {zone members} $by_zone {
    lassign $zone box place
    if {![llength $place]} {
      set place [nearest_in $box $origin]
    }
    lappend entries [list $place $members]
  }
  set branches {}
  foreach entry [lsort -real -index {0 0} $entries] {
    set x [lindex $entry 0 0]
    if {[llength $branches] && $x - [lindex $branches end 0] < 60.0} {
      lset branches end 1 [concat [lindex $branches end 1] [list $entry]]
    } else {
      lappend branches [list $x [list $entry]]
    }
  }
  set start [list [lindex $origin 0] $spine_y]
  set root [repeated $net [list {*}$origin {*}$start] $master $prefix $reach]
  set sides [list [lreverse [lmap branch $branches {expr {[lindex $branch 0] < [lindex $start 0] ? $branch : [continue]}}]] \
    [lmap branch $branches {expr {[lindex $branch 0] >= [lindex $start 0] ? $branch : [continue]}}]]
  foreach side $sides {
    set parent $root
    set from $start
    foreach branch $side {
      lassign $branch x members
      set spine [lsearch -inline -real -index {0 1} $members $spine_y]
      set here [list [expr {[llength $spine] ? [lindex $spine 0 0] : $x}] $spine_y]
      set wire [repeated $parent [corner_path $from $here] $master $prefix $reach]
      lassign [tree_buffer $wire $here $master ${prefix}_[llength $buffers]] buffer junction
      lappend buffers $buffer
      foreach entry $members {
        lassign $entry place loads
        set wire [repeated $junction [corner_path $here $place] $master $prefix $reach]
        lassign [tree_buffer $wire $place $master ${prefix}_[llength $buffers]] buffer child
        foreach load $loads {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $child
        }
        lappend buffers $buffer
        lappend pending [list $child $place $loads]
      }
      set parent $junction
      set from $here
    }
  }

  # AREAS
  while {[llength $pending]} {
    lassign [lindex $pending 0] parent origin members
    set pending [lrange $pending 1 end]
    if {[llength $members] <= $fanout} {
      # A load farther than the reach, such as the reset gate on the spine
      # alone in its area, gets repeaters of its own.
      foreach load $members {
        lassign $load iterm x y
        set wire [repeated $parent [corner_path $origin [list $x $y]] $master $prefix $reach]
        if {$wire ne $parent} {
          $iterm disconnect
          $iterm connect $wire
        }
      }
      continue
    }
    foreach group [split_by_place $members $fanout] {
      set box [list [tcl::mathfunc::min {*}[lmap load $group {lindex $load 1}]] \
        [tcl::mathfunc::min {*}[lmap load $group {lindex $load 2}]] \
        [tcl::mathfunc::max {*}[lmap load $group {lindex $load 1}]] \
        [tcl::mathfunc::max {*}[lmap load $group {lindex $load 2}]]]
      set place [nearest_in $box $origin]
      set wire [repeated $parent [corner_path $origin $place] $master $prefix $reach]
      lassign [tree_buffer $wire $place $master ${prefix}_[llength $buffers]] buffer child
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $child
      }
      lappend buffers $buffer
      lappend pending [list $child $place $group]
    }
  }
  return $buffers
}

# The buffers that timing-driven placement put on a net go first. The net is
# traced up from a partition's pin to the first cell that is no buffer, or to
# a port's own buffer, which stays, and down from there through buffers to its
# loads.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc port_buffer_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc unbuffer_net {net} {
  while {[set buffer [buffer_driver $net]] ne "" && ![port_buffer_of $buffer]} {
    set net [[$buffer findITerm A] getNet]
  }
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$next getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && ![port_buffer_of [$iterm getInst]]} {
        lappend buffers [[$iterm getInst] getName]
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  return $net
}

set reset_net [unbuffer_net [[[lindex $parts 0] findITerm rst_n] getNet]]

# The synchronizer and the gate that drives the reset stand on the spine in
# the middle of the die's width, halfway up the die. No load lies more than
# about 4.2 mm away from there, where the placer had put them beside u_part1,
# 5 mm and more from the registers in the leg.
set reset_driver {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_driver [$iterm getInst]
  }
}
set reset_cells [concat [list $reset_driver] [instances_matching {^u_core_rst\.stage[12]\$}]]
if {[llength $reset_cells] != 3} {
  error "the core reset synchronizer is not two registers and a gate"
}
set reset_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set reset_y $spine_y
foreach inst $reset_cells {
  $inst setLocation [ord::microns_to_dbu $reset_x] [ord::microns_to_dbu $reset_y]
  $inst setPlacementStatus PLACED
}
# SCAN CHAINS
# Four chains on clk from scan_in[64] and one on hclk on scan_in[68], stitched
# by place. The TAP's flops on tck are plain and on no chain.
set chains [stitch_scan_chains {{clk 4 64} {hclk 1 68}} 500]
buffer_remaining_ports {clk hclk tck}

# The partitions' scan inputs come straight from their ports, and in scan
# shift meet the partition's hold time, behind a clock pin earlier than the
# top's registers, with no margin. Each gets a delay cell beside its pin, as
# each top chain has at its head.
set scan_entries 0
foreach part $parts {
  foreach iterm [$part getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match scan_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin "[$part getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [escape $pin]] \
      -location [load_place $iterm] -buffer_name scan_entry -net_name scan_entry_net
    incr scan_entries
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_entry* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
if {$scan_entries != 64} {
  error "$scan_entries partition scan inputs found, not 64"
}

# rst_n itself runs from its pin at the middle of the north edge west along the
# north strip, down the channel between u_part0 and u_part1 and east along the
# spine to the synchronizer, with repeaters of the tree's kind. In test mode it
# passes the synchronizer and reaches every register within a core period.
set input_net [unbuffer_net [[$reset_driver findITerm A1] getNet]]
set input_driver {}
foreach iterm [$input_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set input_driver [$iterm getInst]
  }
}
if {$input_driver eq "" || ![port_buffer_of $input_driver]} {
  error "the reset gate's raw input is not rst_n's port buffer"
}
set loads [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [center_of $input_driver] input_x input_y
set buffers {}
set wire [repeated $input_net [list $input_x $input_y $input_x $north_y $channel_x(0) $north_y \
  $channel_x(0) $spine_y $reset_x $reset_y] sg13g2_buf_8 reset_input 400.0]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $wire
}

set reset_buffers [build_fanout_tree $reset_net sg13g2_buf_8 8 core_reset $zones $spine_y]
if {![llength $reset_buffers]} {
  error "the core reset net [$reset_net getName] got no tree"
}

set roots [list $input_net $reset_net]
foreach {pin prefix} {scan_en scan_enable test_mode test_mode} {
  set net [unbuffer_net [[[lindex $parts 0] findITerm $pin] getNet]]
  if {![llength [build_fanout_tree $net sg13g2_buf_8 8 $prefix $zones $spine_y]]} {
    error "$pin got no tree"
  }
  lappend roots $net
}

# The trees' nets are held as they stand, from the driver's net to the leaves.
foreach net $roots {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^(reset_input|core_reset|scan_enable|test_mode)_\d+$} [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# PARTITION OUTPUTS
# A net that a partition's output pin drives keeps all its loads through the
# repairs, which buffer no net of a block. One with more loads than the fanout
# limit of 8 gets a buffer for each group of eight, halved by place.
set fanout_buffers 0
foreach part $parts {
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set box [$load getBBox]
        lappend loads [list $load [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= 8} {
      continue
    }
    foreach group [split_by_place $loads [expr {([llength $loads] + 7) / 8}]] {
      set pins [lmap load $group {
        set pin [lindex $load 0]
        get_pins [escape "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      }]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
        -buffer_name partition_fanout -net_name partition_fanout_net
      incr fanout_buffers
    }
  }
}

# SPARE CELLS
# A group in each 200 um square that holds one of the top's registers:
# the control column, the exchange registers in the channels and the stripe
# inputs (doc/flow.rst, Spare cells). Placed after the chains are stitched,
# they join none.
set clock_net [[$block findBTerm clk] getNet]
set register_sites [spare_sites 200.0 1]
set spare_counts [place_spares $register_sites $clock_net]

# The units that a change is likely to touch get groups of their own beside
# the mean place of their registers in each 200 um square that holds eight or
# more of them, up to four groups within 150 um: a change there builds its
# logic where its inputs arise, and a group holds four two-input gates.
set unit_sites [spare_unit_sites {u_mbist 4 u_sequencer 4 u_tap 4 u_ahb_regs 4 u_edge_xchg 1} \
  $register_sites 200.0 8 150.0 50.0]
set unit_counts [place_spares $unit_sites $clock_net]

# Repeater sites along every corridor between the partitions, so that a net
# of a later change made in metal alone can cross the die within the slew
# limit. The pitch follows from the reach of a buf_4 (doc/flow.rst, Spare
# cells), and the sites stand 10% closer for the legalizer's shifts.
set corridors [list \
  [list "control column" [list [um [$core xMin]] $notch_y [um [$box0 xMin]] [um [$core yMax]]]] \
  [list "north strip" [list [um [$core xMin]] [um [$box0 yMax]] [um [$core xMax]] [um [$core yMax]]]] \
  [list "east strip" [list [um [$box2 xMax]] [um [$core yMin]] [um [$core xMax]] [um [$box2 yMax]]]] \
  [list "notch strip, south" [list [um [$box0 xMin]] $notch_y $notch_x [um [$box0 yMin]]]] \
  [list "notch strip, west" [list $notch_x [um [$core yMin]] [um [$box3 xMin]] [um [$box0 yMin]]]] \
  [list "strip under u_part3" [list [um [$box3 xMin]] [um [$core yMin]] [um [$box3 xMax]] [um [$box3 yMin]]]] \
  [list "channel u_part0, u_part1" [list [um [$box0 xMax]] [um [$box0 yMin]] [um [$box1 xMin]] [um [$box0 yMax]]]] \
  [list "channel u_part1, u_part2" [list [um [$box1 xMax]] [um [$box1 yMin]] [um [$box2 xMin]] [um [$box1 yMax]]]] \
  [list "channel u_part2, u_part3" [list [um [$box3 xMin]] [um [$box3 yMax]] [um [$box3 xMax]] [um [$box2 yMin]]]]]
set repeater_sites [spare_corridor_sites $corridors [expr {0.9 * $spare_repeater_pitch}]]
set repeater_counts [place_spares $repeater_sites $clock_net $spare_repeater_mix]
foreach counts [list $unit_counts $repeater_counts] {
  dict for {name count} $counts {
    dict incr spare_counts $name $count
  }
}
set spare_sites [concat $register_sites $unit_sites $repeater_sites]
join_fences

# TIE CELLS
# Synthesis drives the held-high reset pins of the registers without a reset
# (the AHB half's access registers, the read data, the memory test's flags)
# from one tie cell, and timing-driven placement buffered it into a tree whose
# last pins read 1.9 ns of slew at sign-off. The buffers behind each tie-high
# go, and each load gets a tie cell of its own beside it.
set tie_buffers 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set high [[$tie findITerm L_HI] getNet]
  if {$high eq "NULL"} {
    continue
  }
  set found 1
  while {$found} {
    set found 0
    foreach load [$high getITerms] {
      set buffer [$load getInst]
      if {$buffer eq $tie || [$buffer isDoNotTouch] ||
        ![regexp {^sg13g2_buf_\d+$} [[$buffer getMaster] getName]]} {
        continue
      }
      set behind [[$buffer findITerm X] getNet]
      if {$behind ne "NULL" && [llength [$behind getBTerms]] > 0} {
        continue
      }
      if {$behind ne "NULL"} {
        foreach iterm [$behind getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $high
          }
        }
      }
      odb::dbInst_destroy $buffer
      if {$behind ne "NULL"} {
        odb::dbNet_destroy $behind
      }
      incr tie_buffers
      set found 1
      break
    }
  }
}
puts "buffers taken off tie-high nets: $tie_buffers"
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI

# DESIGN RULES AND SETUP
# The nets of ports under case analysis, scan_en and test_mode, get buffer
# trees too. Left whole, scan_en loads every scan flop and test_mode runs
# straight across the partitions in the global route.
estimate_parasitics -placement
repair_design -pre_placement -case_ports
repair_timing -setup
join_fences
detailed_placement
connect_supplies
check_placement -verbose

spare_summary $out/../spares.txt $spare_sites $spare_counts [list "register groups" [llength $register_sites] \
  "unit groups" [llength $unit_sites] "repeater sites" [llength $repeater_sites]]
show $out/../spares.txt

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
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
log_end

# Crowded gcell edges from the report, with those of no capacity apart. These
# lie over the partitions, whose abstract blocks Metal1 to Metal5 and leaves
# no track across, where a route reaches a pin or cuts across. The worst of
# the others is the one with the most wires over its tracks.
# The router writes no report for a route without overflow. Its log then
# says so, and names the tightest area against what detailed routing can fill.
proc read_congestion {report log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {GRT-0096\] Final congestion report} $text]} {
    error "the global route did not finish, see $log"
  }
  set tightest {}
  regexp {GRT-9011\] Tightest area ([^\n]*)} $text -> tightest
  set summary [dict create edges 0 overflow 0 blocked 0 worst none tightest $tightest]
  if {![file exists $report]} {
    if {[regexp {GRT-0115} $text]} {
      error "the global route left overflow but wrote no report"
    }
    return $summary
  }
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
set congestion [read_congestion $out/congestion.rpt $log]

# STRIP LOAD
# For each strip and channel, the most nets that cross one cut across it on
# its routing layers, against the tracks those layers give over its width. The
# cuts lie on the global route's gcell boundaries, 7.2 um apart, so that a
# guide of one gcell, where a net only reaches a pin beside the strip, crosses
# none.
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
  for {set cut [expr {(floor($from / $step) + 1) * $step}]} {$cut < $to} {set cut [expr {$cut + $step}]} {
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
  "notch strip, west" VERTICAL [list $notch_x [um [$core yMin]] [um [$box3 xMin]] [um [$box0 yMin]]] \
  "strip under u_part3" HORIZONTAL [list [um [$box3 xMin]] [um [$core yMin]] [um [$box3 xMax]] [um [$box3 yMin]]]]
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
foreach entry $chains {
  lassign $entry port clock chain length
  puts $report [format "%-40s %4d flops on %s, %.0f um flop to flop" "scan chain $port" [llength $chain] $clock $length]
}
foreach entry $regions {
  lassign $entry name box count
  puts $report [format "%-40s %s, %d cells" "region $name" $box $count]
}
puts $report [format "%-40s %s" "global route, crowded gcell edges" [dict get $congestion edges]]
puts $report [format "%-40s %s" "  of them over the partitions" [dict get $congestion blocked]]
puts $report [format "%-40s %s" "  wires over their tracks" [dict get $congestion overflow]]
puts $report [format "%-40s %s" "  most crowded" [dict get $congestion worst]]
puts $report [format "%-40s %s" "  tightest area" [dict get $congestion tightest]]
foreach entry $loads {
  lassign $entry name nets tracks
  puts $report [format "%-40s %4d nets, %4d tracks" "  across the $name" $nets $tracks]
}
puts $report [format "%-40s %s" "bound by exceptions only" [dict get $coverage bounded]]
set open_parts [lsort -unique [lmap entry [dict get $coverage open_pins] {lindex [split [lindex $entry end] /] 0}]]
puts $report [format "%-40s %d, from %s" "outputs from pins without arcs" [llength [dict get $coverage open_pins]] [join $open_parts {, }]]
puts $report [format "%-40s %d" "endpoints fed only by untimed inputs" [llength [dict get $coverage untimed]]]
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
