# ROUTE WITH THE OTHER NETS HELD
# Every net but those to route keeps its wiring: the wire is taken off its net
# and its shapes stand in as special wiring, which the router neither moves
# nor rips up, and afterwards the wire goes back on its net as it was. This
# runs in the database's own session: the scratch session from the DEF and
# the splice of its wiring back, which OpenROAD needs, were not needed with
# laypnr, and its read_def -incremental takes no wiring. The nets to route
# lose their old wiring and are routed on the first layer range that routes
# clean, each range tried apart and taken back if it fails.
set release_rounds 3

proc hold_nets {routed_now} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $routed_now [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set box [$wire getBBox]
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $held
}

proc give_back {held name} {
  lassign [dict get $held $name] net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# The held nets that a marker names, and where it names only routed nets,
# those whose wiring passes within reach of it on its layer or the ones next
# to it: the router found too few tracks there. Clock nets are never let go,
# as their wiring sets the tree's arrivals.
set reach 2.0

proc blocking_nets {report held} {
  global reach
  set found {}
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set names {}
  foreach line $lines {
    if {[regexp {^\s*violation type} $line]} {
      set names {}
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $held $name] && [[lindex [dict get $held $name] 0] getSigType] ne "CLOCK"} {
        lappend names $name
      }
    }
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {[llength $names]} {
        lappend found {*}$names
      } else {
        lappend found {*}[held_near $held [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}] $layer]
      }
    }
  }
  return [lsort -unique $found]
}

proc held_near {held x1 y1 x2 y2 layer} {
  set tech [[ord::get_db] getTech]
  set near [list $layer]
  set below [[$tech findLayer $layer] getLowerLayer]
  set above [[$tech findLayer $layer] getUpperLayer]
  foreach cut [list $below $above] {
    if {$cut ne "NULL"} {
      lappend near [$cut getName]
    }
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] lx ly ux uy
  set found {}
  dict for {name entry} $held {
    lassign $entry net wire wx1 wy1 wx2 wy2
    if {$wx1 > $ux || $wx2 < $lx || $wy1 > $uy || $wy2 < $ly || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach special [$net getSWires] {
      foreach shape [$special getWires] {
        if {[$shape xMin] > $ux || [$shape xMax] < $lx || [$shape yMin] > $uy || [$shape yMax] < $ly} {
          continue
        }
        set shape_layer [expr {[$shape isVia] ? {} : [[$shape getTechLayer] getName]}]
        if {[$shape isVia] || $shape_layer in $near} {
          lappend found $name
          break
        }
      }
    }
  }
  return $found
}

# Returns the range that routed, or an empty one, the nets routed, the held
# nets let go, a line for each try, the markers of the last try and its
# highest layer. A net that only gained pins is routed anew as well: kept,
# its old wire came out rerouted on every layer. A held net that the markers
# name or that lies in their way, such as one whose wire runs over a spare's
# output that nothing reached before, loses its wiring and is routed with
# the others, and the range is tried again with another seed of the router.
proc route_held {names ranges out} {
  global release_rounds
  set routed_now [dict create]
  foreach name $names {
    dict set routed_now $name 1
  }
  set held [hold_nets $routed_now]
  set tops [dict create]
  foreach name $names {
    set net [find_net $name]
    dict set tops $name [top_metal [list $name]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set chosen {}
  set tries {}
  set released {}
  set drc {}
  set highest {}
  foreach range $ranges {
    lassign [split $range -] bottom top
    for {set round 1} {$round <= $release_rounds} {incr round} {
      begin_trial
      set highest [route_layers $names $tops $bottom $top]
      global_route -allow_congestion
      set drc $out/held_${range}_$round.rpt
      detailed_route -bottom_routing_layer $bottom -top_routing_layer $highest -bridge_antennas \
        -or_seed [expr {$round - 1}] -output_drc $drc -verbose 0
      set markers [count_lines $drc {^\s*violation type}]
      # A second call goes on from the wires of the first.
      if {$markers > 0} {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $highest -bridge_antennas \
          -or_seed $round -output_drc $drc -verbose 0
        set markers [count_lines $drc {^\s*violation type}]
      }
      lassign [wiring_faults] opens loops
      lappend tries [format "%-20s round %d %6d markers %6d wiring faults" $range $round $markers $opens]
      if {$markers == 0 && $opens == 0} {
        end_trial -keep
        set chosen $range
        break
      }
      set blockers [blocking_nets $drc $held]
      end_trial -undo
      foreach name $blockers {
        give_back $held $name
        add_layers ::old_wiring [wiring_by_layer [list $name]]
        dict set tops $name [top_metal [list $name]]
        odb::dbWire_destroy [[find_net $name] getWire]
        dict unset held $name
        lappend released $name
        lappend names $name
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  set_net_routing -reset [lmap name $names {find_net $name}]
  dict for {name entry} $held {
    give_back $held $name
  }
  return [list $chosen $names $released $tries $drc $highest]
}

# LAYERS OF EACH NET
# The masks that the old wiring of the routed nets reached change in any
# case. Up to the highest of them, every net that had wiring and every new
# net longer than long_span may be routed, which changes no further mask: on
# the lower layers alone, with the other nets held, such nets took detours
# and broke the slew limit at the slow corner by up to 1.6 ns. Short new nets
# keep to the range. Returns the highest layer of all.
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set long_span 200.0

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center_of_iterm $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc top_metal {names} {
  global metals
  set found {}
  dict for {layer value} [wiring_by_layer $names] {
    if {[lsearch -exact $metals $layer] > [lsearch -exact $metals $found]} {
      set found $layer
    }
  }
  return $found
}

proc route_layers {names tops bottom top} {
  global metals long_span
  set changing $top
  dict for {name layer} $tops {
    if {[lsearch -exact $metals $layer] > [lsearch -exact $metals $changing]} {
      set changing $layer
    }
  }
  set highest $top
  set groups [dict create]
  foreach name $names {
    set layer $top
    if {[dict get $tops $name] ne "" || [net_span [find_net $name]] > $long_span} {
      set layer $changing
    }
    dict lappend groups $layer [find_net $name]
    if {[lsearch -exact $metals $layer] > [lsearch -exact $metals $highest]} {
      set highest $layer
    }
  }
  set_routing_layers -signal $bottom-$highest
  dict for {layer nets} $groups {
    set_net_routing -layers $bottom-$layer $nets
  }
  return $highest
}

# PLAIN INCREMENTAL ROUTE
# Where no range routes clean with the others held: the nets lose their wires
# in one incremental session of the global route, and the detailed route may
# move their neighbours. Returns the nets routed and those whose wiring the
# router moved, found by comparing every net's shapes before and after.
proc wiring_prints {} {
  set prints [dict create]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set text {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      append text [$shape xMin] , [$shape yMin] , [$shape xMax] , [$shape yMax] ,
    }
    dict set prints [$net getName] $text
  }
  return $prints
}

proc route_plain {names out} {
  set before [wiring_prints]
  set_routing_layers -signal Metal1-TopMetal1
  global_route -start_incremental
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -bridge_antennas \
    -output_drc $out/plain_drc.rpt -verbose 0
  set after [wiring_prints]
  set moved $names
  dict for {name text} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $text} {
      lappend moved $name
    }
  }
  return [lsort -unique $moved]
}

# The markers of the whole layout. Metal1 counts as a routing layer, as the
# routed nets may run on it.
proc check_markers {file} {
  detailed_route -check_only -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -output_drc $file
  return [count_lines $file {^\s*violation type}]
}

# WIRE BY LAYER
# Length of wire in microns, or count of cuts, on each layer over the nets.
proc wiring_by_layer {names} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr found [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        set length [um [expr {max([$shape getDX], [$shape getDY])}]]
        dict set found [[$shape getTechLayer] getName] \
          [expr {([dict exists $found [[$shape getTechLayer] getName]] ? [dict get $found [[$shape getTechLayer] getName]] : 0.0) + $length}]
      }
    }
  }
  return $found
}

proc add_layers {name layers} {
  upvar $name found
  if {![info exists found]} {
    set found [dict create]
  }
  dict for {layer value} $layers {
    dict set found $layer [expr {([dict exists $found $layer] ? [dict get $found $layer] : 0) + $value}]
  }
}

proc write_layers {channel title layers} {
  puts $channel $title
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {[dict exists $layers $layer]} {
      set value [dict get $layers $layer]
      puts $channel [format "  %-14s %12s" $layer [expr {[string match *Via* $layer] ? [format "%d cuts" $value] : [format "%.1f um" $value]}]]
    }
  }
}
