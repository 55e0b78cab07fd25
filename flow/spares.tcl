# SPARE CELLS
# Groups of unused cells for a later change made in metal alone. They are
# placed after global placement where the level's registers lie, one group for
# each square of the pitch that holds enough registers, at the registers' mean
# place in it. Every input is tied low by a tie cell of the spare's own, and
# the outputs are left open. The gates and the tie cells are dont_touch, so
# that no repair sizes, moves or takes them. The spare flops stay free, as a
# dont_touch flop stops the tree builder, and their clock pins join the level's
# clock, so that the tree gives them a leaf and a used one needs no change of
# the tree. Their data, scan and reset pins are on their tie cell: they sit on
# no chain and no reset tree, and are held in reset. Names: spare_G_K for the
# K-th cell of group G and spare_G_K_tie for its tie cell, on the net
# spare_G_K_low. A net never takes its cell's name, as the parasitics would
# then read a node of the net as a pin of the cell.
# doc/flow.rst, Spare cells, gives the mix, the pitch and their reasons.

# Cell and count of one group.
set spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_a21oi_1 1
  sg13g2_a22oi_1 2
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbp_1 1
}
set spare_tie sg13g2_tielo

# Repeater sites along the top's corridors, and their largest spacing. Eight
# buffers a site let eight nets of one change cross at any point: the OR of
# ECO 2's twenty fail flags arrives in seven from the four partitions' pins.
set spare_repeater_mix {
  sg13g2_buf_4 8
}
set spare_repeater_pitch 400.0

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# The registers of the level, macros and blocks aside.
proc spare_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_spare $inst]} {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Sites as {x y registers}: one for each square of side pitch, from the core's
# lower left corner, that holds at least least registers, at their mean place.
proc spare_sites {pitch least} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set bins [dict create]
  foreach inst [spare_registers] {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key "[expr {int(($x - $x0) / $pitch)}],[expr {int(($y - $y0) / $pitch)}]"
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] sx sy count
    } else {
      lassign {0.0 0.0 0} sx sy count
    }
    dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set sites {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    lassign [dict get $bins $key] sx sy count
    if {$count >= $least} {
      lappend sites [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
    }
  }
  return $sites
}

# The region whose box holds a point, or NULL.
proc spare_region {x y} {
  set block [ord::get_db_block]
  set dx [ord::microns_to_dbu $x]
  set dy [ord::microns_to_dbu $y]
  foreach region [$block getRegions] {
    foreach bound [$region getBoundaries] {
      if {$dx >= [$bound xMin] && $dx <= [$bound xMax] && $dy >= [$bound yMin] && $dy <= [$bound yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Creates a group of the mix at each site, its cells side by side in two rows
# from the site, for the detailed placement to legalize, the flops' clock pins
# on clock_net. Group numbers run on from the groups already placed. Returns
# the count by master.
proc place_spares {sites clock_net {mix {}}} {
  global spare_mix spare_tie spare_groups
  if {$mix eq ""} {
    set mix $spare_mix
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $spare_tie]
  if {$tie_master eq "NULL"} {
    error "no master $spare_tie"
  }
  set row_height 3.78
  set counts [dict create]
  if {![info exists spare_groups]} {
    set spare_groups 0
  }
  set group $spare_groups
  foreach site $sites {
    lassign $site sx sy
    set region [spare_region $sx $sy]
    set offset {0.0 0.0}
    set index 0
    foreach {name count} $mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "no master $name"
      }
      for {set k 0} {$k < $count} {incr k} {
        set inst_name spare_${group}_$index
        set inst [odb::dbInst_create $block $master $inst_name]
        set tie [odb::dbInst_create $block $tie_master ${inst_name}_tie]
        set net [odb::dbNet_create $block ${inst_name}_low]
        [$tie findITerm L_LO] connect $net
        foreach iterm [$inst getITerms] {
          if {[$iterm isClocked]} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        set row [expr {$index % 2}]
        set x [expr {$sx + [lindex $offset $row]}]
        set y [expr {$sy + $row * $row_height}]
        foreach cell [list $inst $tie] {
          $cell setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
          $cell setPlacementStatus PLACED
          set x [expr {$x + [um [[$cell getMaster] getWidth]]}]
          if {$region ne "NULL"} {
            $region addInst $cell
          }
        }
        lset offset $row [expr {$x - $sx}]
        $tie setDoNotTouch 1
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
          $net setDoNotTouch 1
        }
        dict incr counts $name
        dict incr counts $spare_tie
        incr index
      }
    }
    incr group
  }
  set spare_groups $group
  return $counts
}

# Sites as {x y 0} along the centre line of each corridor, a box {x1 y1 x2 y2}
# in um, spaced evenly on its long axis and at most gap apart, with half a gap
# at each end.
proc spare_corridor_sites {corridors gap} {
  set sites {}
  foreach corridor $corridors {
    lassign $corridor name box
    lassign $box x1 y1 x2 y2
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
    set count [expr {int(ceil($length / $gap))}]
    for {set k 0} {$k < $count} {incr k} {
      set position [expr {($k + 0.5) * $length / $count}]
      if {$along_x} {
        lappend sites [list [expr {$x1 + $position}] [expr {($y1 + $y2) / 2}] 0]
      } else {
        lappend sites [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $position}] 0]
      }
    }
  }
  return $sites
}

# Offsets from a unit's registers in rings of spacing, nearest first.
proc spare_offsets {spacing} {
  set offsets {}
  for {set ring 0} {$ring <= 4} {incr ring} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      if {$ring == 0 && ($dx != 0 || $dy != 0)} {
        continue
      }
      if {$ring > 0 && $dx == 0 && $dy == 0} {
        continue
      }
      lappend offsets [expr {$dx * $ring * $spacing}] [expr {$dy * $ring * $spacing}]
    }
  }
  return $offsets
}

# Whether a group at a point stands on rows and at least margin from every
# block and macro.
proc spare_room {x y margin} {
  set block [ord::get_db_block]
  set dx [ord::microns_to_dbu $x]
  set dy [ord::microns_to_dbu $y]
  set gap [ord::microns_to_dbu $margin]
  set on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$dx >= [$box xMin] && $dx <= [$box xMax] && $dy >= [$box yMin] && $dy <= [$box yMax]} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$dx > [$box xMin] - $gap && $dx < [$box xMax] + $gap && $dy > [$box yMin] - $gap && $dy < [$box yMax] + $gap} {
      return 0
    }
  }
  return 1
}

# Sites as {x y registers} for units, a list of instance-name prefixes each
# with a count of groups: in each square of side pitch that holds at least
# least of a unit's registers, so many groups within reach of their mean
# place, counting the sites given. New sites stand in a row along x from the
# mean place, spacing apart.
proc spare_unit_sites {units sites pitch least reach spacing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set found {}
  foreach {unit wanted} $units {
    set bins [dict create]
    foreach inst [spare_registers] {
      if {![string match "$unit.*" [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set key "[expr {int(($x - $x0) / $pitch)}],[expr {int(($y - $y0) / $pitch)}]"
      if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] sx sy count
      } else {
        lassign {0.0 0.0 0} sx sy count
      }
      dict set bins $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    if {![dict size $bins]} {
      error "unit $unit has no registers"
    }
    foreach key [lsort -dictionary [dict keys $bins]] {
      lassign [dict get $bins $key] sx sy count
      if {$count < $least} {
        continue
      }
      set x [expr {$sx / $count}]
      set y [expr {$sy / $count}]
      set near 0
      foreach site [concat $sites $found] {
        lassign $site px py
        if {abs($px - $x) + abs($py - $y) <= $reach} {
          incr near
        }
      }
      set added 0
      foreach {dx dy} [spare_offsets $spacing] {
        if {$near + $added >= $wanted} {
          break
        }
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[spare_room $px $py 10.0]} {
          lappend found [list $px $py $count]
          incr added
        }
      }
      puts [format "spare unit %-12s %4d registers at %7.1f %7.1f, %d groups within %.0f um, %d added" \
        $unit $count $x $y $near $reach $added]
    }
  }
  return $found
}

# Spare cells, their area and the level's standard-cell area without them.
proc spare_summary {file sites counts {kinds {}}} {
  set block [ord::get_db_block]
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-28s %8d" "spare groups" [llength $sites]]
  foreach {label count} $kinds {
    puts $channel [format "%-28s %8d" "  $label" $count]
  }
  dict for {name count} $counts {
    puts $channel [format "%-28s %8d" $name $count]
  }
  puts $channel [format "%-28s %8d" "spare cells with tie cells" [tcl::mathop::+ {*}[dict values $counts]]]
  puts $channel [format "%-28s %11.1f um2" "spare area" $spare_area]
  puts $channel [format "%-28s %11.1f um2" "other cell area" $cell_area]
  close $channel
}
