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

# WIRE VALUES
# From the clock trees on, estimates take their values from the kit's
# extraction rules. With the platform's values alone, a branch of short nets
# and small buffers read about 0.5 ns later against a long trunk than the
# extraction gave it, and a tree balanced on those estimates came out with
# 0.54 ns of skew. The platform also sets each via to a tenth of the
# technology LEF's resistance (2 against 20 ohms a cut from Via1 to Via4),
# which the database keeps, so that the flow read 0.55 ns of slew where
# sign-off, with the LEF's values, reads 1.32 ns. The LEF's values are put back
# for both the estimates and the extraction.
proc lef_cut_resistances {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set layer {}
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {[string trimright [lindex $words 1] ";"] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set found $layer [lindex $words 1]
        }
      }
    }
  }
  if {![dict size $found]} {
    error "no via resistance in $file"
  }
  return $found
}

proc read_forecast_wire_values {} {
  global platform
  read_wire_values
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [lef_cut_resistances $platform/lef/sg13g2_tech.lef] {
    [$tech findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  set_extraction_rules_file $platform/IHP_rcx_patterns.rules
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

# TOP VIEWS BY CORNER
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one in one session, with the partition's model of each corner.
proc read_top_corners {corners} {
  global lef_files part part_views corner_suffix
  foreach file $lef_files {
    read_lef $file
  }
  read_lef $part_views/$part.lef
  define_corners {*}$corners
  foreach corner $corners {
    set cells [dict get $corner_suffix $corner cells]
    read_liberty -corner $corner [corner_library sg13g2_stdcell_$cells sg13g2_stdcell]
    read_liberty -corner $corner $part_views/${part}_$corner.lib
  }
}

# The latch-based clock gates belong to the RTL alone, and the scan flop with
# set and reset has no use here.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# PORT BUFFERS
# An input that drives anything drives one buffer alone, and an output comes
# from a buffer that drives nothing else. The clock ports are left to the tree
# and antenna diodes do not count.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc unbuffered_ports {{skip {}}} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $skip} {
      continue
    }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] && ([llength $loads] != 1 || ![is_buffer [lindex $loads 0]])} {
        lappend missing [$bterm getName]
      }
    } elseif {[llength $drivers] != 1 || [llength $loads] || [llength [$net getBTerms]] != 1 || ![is_buffer [lindex $drivers 0]]} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

# Ports under case analysis, which the buffering of ports leaves out, get a
# buffer by hand.
proc buffer_all_ports {clocks} {
  buffer_ports -inputs -outputs
  buffer_remaining_ports $clocks
}

proc buffer_remaining_ports {clocks} {
  foreach name [unbuffered_ports $clocks] {
    set base [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${base}_port -net_name ${base}_port_net
  }
  set missing [unbuffered_ports $clocks]
  if {[llength $missing]} {
    error "ports without a buffer: [lrange $missing 0 19]"
  }
}

# The buffers of the ports and the wires from the pins to them are held as
# they are, so that hold repair adds its delay behind them and neither turns
# them into delay cells nor puts one in front of them.
proc hold_port_buffers {clocks} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clocks} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        [$iterm getInst] setDoNotTouch 1
        incr held
      }
    }
    $net setDoNotTouch 1
  }
  return $held
}

# FENCE MEMBERS
# A cell that the steps add inside a fence, a buffer of a tree or of a repair,
# joins the fence if it drives only cells of that fence, so that legalizing
# does not push it out and draw its wires across the stretch that the fence
# holds. A cell that drives a cell that joined does so in turn. A diode, which
# drives nothing, joins the fence of the cell that drives its net.
proc inside_region {inst region} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach bound [$region getBoundaries] {
    if {$x >= [$bound xMin] && $x <= [$bound xMax] && $y >= [$bound yMin] && $y <= [$bound yMax]} {
      return 1
    }
  }
  return 0
}

proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  while 1 {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set regions {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          lappend regions NULL
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load ne $iterm} {
            lappend regions [[$load getInst] getRegion]
          }
        }
      }
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        set net [[$inst findITerm A] getNet]
        foreach driver [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
          if {[$driver isOutputSignal]} {
            lappend regions [[$driver getInst] getRegion]
          }
        }
      }
      set regions [lsort -unique $regions]
      if {[llength $regions] == 1 && $regions ne "NULL" && [inside_region $inst $regions]} {
        $regions addInst $inst
        incr added
      }
    }
    incr joined $added
    if {!$added} {
      return $joined
    }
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
# partitions' scan outputs until their chains are stitched. So is an endpoint
# that only inputs reach whose paths the constraints cut, such as a partition's
# scan inputs in the functional mode. Every other warning of the check fails.
proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The block pin, without an arc in its view, that alone feeds an output port,
# through buffers if any.
proc driven_by_open_block_pin {port} {
  if {[string first / $port] >= 0} {
    return {}
  }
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

# The input ports, none of them timed, that alone feed a pin, such as the scan
# inputs that the functional constraints leave untimed on their way to the
# partitions' scan pins. Empty if any other start reaches the pin.
proc untimed_input_starts {pin} {
  set starts [get_fanin -to $pin -startpoints_only]
  if {![llength $starts]} {
    return {}
  }
  set names {}
  foreach start $starts {
    set name [get_full_name $start]
    if {[string first / $name] >= 0 || ![llength [get_ports -quiet [escape $name]]] ||
        [llength [find_timing_paths -from [get_ports [escape $name]] -path_delay max]]} {
      return {}
    }
    lappend names $name
  }
  return $names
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
    } elseif {[regexp {^\[WARNING STA-\d+\] check_setup: } $line]} {
      continue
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
  set untimed {}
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
        } elseif {[llength [untimed_input_starts $object]]} {
          lappend untimed $name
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
  return [dict create bounded $bounded open_pins $open_pins untimed $untimed]
}
