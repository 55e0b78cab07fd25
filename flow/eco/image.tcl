source [file join [file dirname [info script]] .. views.tcl]

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(PART_VIEWS)/irc_part.lef
read_def $::env(DEF)

# MODE is cells for a change that adds cells (new ones green, rewired ones
# yellow) and spares for one made in metal on spare cells (used spares green,
# rewired cells yellow, unused spares magenta). DIE_IMAGE, if set, names a
# second picture of the whole die.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "cells"}]
if {$mode ni {cells spares}} {
  error "image: unknown MODE $mode"
}

# CHANGED CELLS
# The layout before the ECO, START, is read into a database of its own. A cell
# is new when START lacks it, and rewired when one of its signal pins is on a
# net of another name than before. Fill cells are left out on both sides.
proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc is_spare {name} {
  return [expr {[string match spare_* $name] && ![string match *_tie $name]}]
}

proc pin_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set nets [$inst getName] [lsort -stride 2 $pins]
  }
  return $nets
}

proc start_block {path} {
  global lef_files
  set database [odb::dbDatabase_create]
  foreach file [concat $lef_files [list $::env(PART_VIEWS)/irc_part.lef]] {
    odb::read_lef $database $file
  }
  if {[odb::read_def [$database getTech] $path] eq "NULL"} {
    error "image: cannot read $path"
  }
  return [[$database getChip] getBlock]
}

# Returns {new rewired unchanged_spares}, each a list of instance names.
proc changed_cells {} {
  set before [pin_nets [start_block $::env(START)]]
  set after [pin_nets [ord::get_db_block]]
  set new {}
  set rewired {}
  set spares {}
  dict for {name pins} $after {
    if {![dict exists $before $name]} {
      lappend new $name
    } elseif {$pins ne [dict get $before $name]} {
      lappend rewired $name
    } elseif {[is_spare $name]} {
      lappend spares $name
    }
  }
  return [list $new $rewired $spares]
}

# FRAME
# The window of width by height microns that holds the most changed cells,
# searched on a grid of step microns, then shrunk to those cells with a
# margin, and at least 240 by 160 microns. A cone's cells spread along its long wires, and a frame around all
# of them would draw each cell as a dot. Returns the frame in microns and the
# count of cells inside.
proc changed_frame {names width height step margin} {
  set block [ord::get_db_block]
  set points {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend points [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set columns [expr {int(ceil($width / $step))}]
  set rows [expr {int(ceil($height / $step))}]
  array set bins {}
  foreach {x y} $points {
    set key [expr {int(floor($x / $step))}],[expr {int(floor($y / $step))}]
    if {[info exists bins($key)]} {
      incr bins($key)
    } else {
      set bins($key) 1
    }
  }

  # Windows whose corner lies within reach of an occupied bin
  set best -1
  foreach key [lsort -dictionary [array names bins]] {
    lassign [split $key ,] bx by
    for {set ox [expr {$bx - $columns + 1}]} {$ox <= $bx} {incr ox} {
      for {set oy [expr {$by - $rows + 1}]} {$oy <= $by} {incr oy} {
        if {[info exists seen($ox,$oy)]} {
          continue
        }
        set seen($ox,$oy) 1
        set count 0
        for {set i $ox} {$i < $ox + $columns} {incr i} {
          for {set j $oy} {$j < $oy + $rows} {incr j} {
            if {[info exists bins($i,$j)]} {
              incr count $bins($i,$j)
            }
          }
        }
        if {$count > $best} {
          set best $count
          set origin [list $ox $oy]
        }
      }
    }
  }

  lassign $origin ox oy
  set x0 [expr {$ox * $step}]
  set y0 [expr {$oy * $step}]
  set xs {}
  set ys {}
  foreach {x y} $points {
    if {$x >= $x0 && $x < $x0 + $columns * $step && $y >= $y0 && $y < $y0 + $rows * $step} {
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set frame {}
  foreach low [list [lindex $xs 0] [lindex $ys 0]] high [list [lindex $xs end] [lindex $ys end]] least {240 160} {
    set middle [expr {($low + $high) / 2.0}]
    set half [expr {max(($high - $low) / 2.0 + $margin, $least / 2.0)}]
    lappend frame [expr {$middle - $half}] [expr {$middle + $half}]
  }
  lassign $frame x0 x1 y0 y1
  return [list [list $x0 $y0 $x1 $y1] [llength $xs]]
}

# PARTITIONS AND SCALE
# The blocks are hidden, and each one's edge is drawn as four rulers named
# after it, which show its sides' lengths too. The viewer leaves its own scale
# bar out of a saved picture, so a ruler of a round length stands at the
# frame's lower left corner.
proc mark_partitions {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set side 0
    foreach {ax ay bx by} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
      gui::add_ruler $ax $ay $bx $by $name ${name}_[incr side] 0
    }
  }
}

proc scale_bar {frame} {
  lassign $frame x0 y0 x1 y1
  set length 10
  foreach step {20 50 100 200 500 1000} {
    if {$step <= ($x1 - $x0) / 5} {
      set length $step
    }
  }
  set x [expr {round($x0 + ($x1 - $x0) / 40)}]
  set y [expr {round($y0 + ($y1 - $y0) / 30)}]
  gui::add_ruler $x $y [expr {$x + $length}] $y "" scale 0
}

# Group 0 green, 1 yellow, 3 magenta
proc highlight {names group} {
  foreach name $names {
    gui::highlight_inst $name $group
  }
}

# SPARE GROUPS
# On the whole die, each group's number at the mean place of its cells,
# green where it gave a spare, magenta where it gave none.
proc mark_spare_groups {used} {
  set block [ord::get_db_block]
  array set sums {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name] || ![regexp {^spare_(\d+)_\d+$} $name -> group]} {
      continue
    }
    set box [$inst getBBox]
    if {![info exists sums($group)]} {
      set sums($group) {0 0 0}
    }
    lassign $sums($group) sx sy count
    set sums($group) [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2}] [expr {$sy + ([$box yMin] + [$box yMax]) / 2}] \
      [expr {$count + 1}]]
  }
  set given {}
  foreach name $used {
    regexp {^spare_(\d+)_} $name -> group
    lappend given $group
  }
  foreach group [lsort -integer [array names sums]] {
    lassign $sums($group) sx sy count
    set color [expr {$group in $given ? "green" : "magenta"}]
    gui::add_label [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]] \
      "G$group" center $color 16
  }
}

# At most pixels wide and two thirds of that high
proc save {frame pixels path} {
  lassign $frame x0 y0 x1 y1
  gui::zoom_to {*}$frame
  save_image -area $frame -resolution [expr {max(($x1 - $x0) / $pixels, ($y1 - $y0) / ($pixels * 2 / 3))}] $path
}

# PICTURES
# Every other cell is drawn as a grey outline, and layers, fill and wires
# stay hidden. The legend stands in the upper left corner of the close view
# and in the lower left one of the whole die, where the top has no cells.
# Faults raise an error, as exit inside the viewer's callback ends it with
# status 0.
proc draw {} {
  global mode
  lassign [changed_cells] new rewired unused
  if {$mode eq "spares"} {
    set used [lmap name $rewired {expr {[is_spare $name] ? $name : [continue]}}]
    set rewired [lmap name $rewired {expr {[is_spare $name] ? [continue] : $name}}]
    if {[llength $new] > 0} {
      error "image: [llength $new] new cells in a change on spare cells: [lrange $new 0 9]"
    }
    set first $used
    set legend "green: [llength $used] used spares, yellow: [llength $rewired] rewired cells,\
      magenta: [llength $unused] unused spares"
  } else {
    set first $new
    set legend "green: [llength $new] new cells, yellow: [llength $rewired] rewired cells"
  }
  puts "image: $legend"
  set changed [concat $first $rewired]
  if {[llength $changed] == 0} {
    error "image: no cell of the ECO in the layout"
  }
  lassign [changed_frame $changed 600 400 50 20] frame shown
  puts "image: $shown of [llength $changed] changed cells in the frame $frame"

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Macro" visible false
  mark_partitions
  highlight $first 0
  highlight $rewired 1
  if {$mode eq "spares"} {
    highlight $unused 3
  }
  set label [gui::add_label [expr {[lindex $frame 0] + 2}] [expr {[lindex $frame 3] - 2}] \
    "$legend; $shown of [llength $changed] changed cells in view" "top left" white 14]
  scale_bar $frame
  save $frame 2400.0 $::env(IMAGE)

  if {[info exists ::env(DIE_IMAGE)]} {
    gui::delete_label $label
    gui::delete_ruler scale
    set die [[ord::get_db_block] getDieArea]
    set frame [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    gui::add_label [expr {[lindex $frame 0] + 20}] [expr {[lindex $frame 1] + 150}] $legend "bottom left" white 28
    if {$mode eq "spares"} {
      mark_spare_groups $first
    }
    scale_bar $frame
    save $frame 3000.0 $::env(DIE_IMAGE)
  }
}
gui::show draw false
