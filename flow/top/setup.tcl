source [file join [file dirname [info script]] .. setup.tcl]

set part irc_part
set part_views $::env(PART_VIEWS)

# LIBRARIES BY CORNER
# The platform's copy of a view where it holds one, else the kit's, as for the
# slow corner. The SRAM views of the fast corner are characterized at -55 C and
# the cells' at -40 C, both the kit's fastest.
set corner_suffix [dict create \
  slow {cells slow_1p08V_125C sram slow_1p08V_125C} \
  typ {cells typ_1p20V_25C sram typ_1p20V_25C} \
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}]

proc corner_library {name folder} {
  global platform kit
  foreach path [list $platform/lib/$name.lib $kit/$folder/lib/$name.lib] {
    if {[file exists $path]} {
      return $path
    }
  }
  error "no Liberty view $name"
}

proc read_corner_libraries {corner} {
  global sram_1p sram_2p corner_suffix
  if {![dict exists $corner_suffix $corner]} {
    error "unknown corner $corner"
  }
  set cells [dict get $corner_suffix $corner cells]
  set sram [dict get $corner_suffix $corner sram]
  read_liberty [corner_library sg13g2_stdcell_$cells sg13g2_stdcell]
  read_liberty [corner_library ${sram_1p}_$sram sg13g2_sram]
  read_liberty [corner_library ${sram_2p}_$sram sg13g2_sram]
}

# TOP VIEWS, slow corner, with the partition as a hardened block. Stages that
# time nothing read its abstract alone.
proc read_top_views {{timed 1}} {
  global part part_views
  read_views
  read_lef $part_views/$part.lef
  if {$timed} {
    read_liberty $part_views/${part}_slow.lib
  }
}

proc part_instances {} {
  global part
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $part} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# A point lies in or on a rectilinear polygon, given as {x y x y ...}.
proc inside_polygon {x y points} {
  set inside 0
  set count [expr {[llength $points] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] ax ay
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] bx by
    if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {($ay > $y) != ($by > $y) && $x < $ax + ($y - $ay) * ($bx - $ax) / double($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Each block lies inside the die polygon. Its corners are in it, and no corner
# of the polygon lies inside the block. The database keeps the core as the
# bounding box of its polygon, which check_macros covers.
proc check_inside_die {} {
  set block [ord::get_db_block]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend points {*}$point
  }
  set faults {}
  foreach inst [block_instances] {
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    set inside 1
    foreach {x y} [list $lx $ly $ux $ly $ux $uy $lx $uy] {
      if {![inside_polygon $x $y $points]} {
        set inside 0
      }
    }
    foreach {x y} $points {
      if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
        set inside 0
      }
    }
    if {!$inside} {
      lappend faults "[$inst getName] is not inside the die"
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] blocks outside the die"
  }
}

# TIMING SETUP
# The constraints leave nothing untimed. An input without a delay must be bound
# by a path exception, and an unconstrained endpoint counts as timed only if an
# exception bounds a path to it. An output port that a partition pin drives
# without any arc in the partition's view is listed apart. Such are the
# partitions' scan outputs until their chains are stitched. Every other warning
# of the check fails.
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The block pin, without an arc in its view, that alone feeds an output port,
# through buffers if any.
proc driven_by_open_block_pin {port} {
  set starts [get_fanin -to [get_ports [escape $port]] -startpoints_only]
  if {[llength $starts] != 1} {
    return {}
  }
  set pin [get_full_name [lindex $starts 0]]
  if {[string first / $pin] < 0} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [llength [get_timing_edges -to $starts]]} {
    return {}
  }
  return $pin
}

proc check_timing_setup {log} {
  log_begin $log
  check_setup -verbose
  log_end
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel

  set sections {}
  set items {}
  set kind {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> what]} {
      if {$kind ne ""} {
        lappend sections $kind $items
      }
      set kind $what
      set items {}
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      lappend items [string trim $item]
    } elseif {[regexp -nocase {^\[?(warning|error)} $line]} {
      lappend sections $line {}
    }
  }
  if {$kind ne ""} {
    lappend sections $kind $items
  }

  set faults {}
  set bounded {}
  set open_pins {}
  foreach {kind items} $sections {
    if {[string match "input port* missing set_input_delay" $kind]} {
      foreach name $items {
        if {![llength [find_timing_paths -from [get_ports [escape $name]] -path_delay max]]} {
          lappend faults "input $name has neither a delay nor a bound"
        } else {
          lappend bounded $name
        }
      }
    } elseif {[string match "unconstrained endpoint*" $kind]} {
      foreach name $items {
        if {[string first / $name] >= 0} {
          set object [get_pins -quiet [escape $name]]
        } else {
          set object [get_ports -quiet [escape $name]]
        }
        if {![llength $object]} {
          lappend faults "endpoint $name is not found"
        } elseif {[llength [find_timing_paths -to $object -path_delay max]]} {
          lappend bounded $name
        } elseif {[set pin [driven_by_open_block_pin $name]] ne ""} {
          lappend open_pins "$name from $pin"
        } else {
          lappend faults "endpoint $name is unconstrained"
        }
      }
    } else {
      lappend faults "$kind: $items"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 39] \n]
    error "[llength $faults] gaps in the timing setup, see $log"
  }
  return [dict create bounded $bounded open_pins $open_pins]
}
