source [file join [file dirname [info script]] .. flow top setup.tcl]

set level $::env(LEVEL)
set corner $::env(CORNER)
set parts {u_part0 u_part1 u_part2 u_part3}
set fanout_limit 8

# LAYOUT OR NETLISTS
# A level is read from its DEF and parasitics. The flat view links both
# netlists, as the flat timing does, for the arrivals across the hierarchy.
if {$level eq "flat"} {
  read_corner_libraries $corner
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design irc_top
  if {$::env(PART_SPEF) ne ""} {
    foreach name $parts {
      read_spef -path $name $::env(PART_SPEF)
    }
  }
} else {
  foreach file $lef_files {
    read_lef $file
  }
  if {$level eq "top"} {
    read_lef $::env(PART_ABSTRACT)
  }
  read_corner_libraries $corner
  read_def $::env(DEF)
}
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# UTILIZATION
# Cells and macros over the core. The top's core is its L-shaped die less the
# margins, which the core's bounding box gives at the sides and ends.
proc polygon_area {points} {
  set area 0.0
  set count [expr {[llength $points] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set next [expr {($index + 1) % $count}]
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] ax ay
    lassign [lrange $points [expr {2 * $next}] [expr {2 * $next + 1}]] bx by
    set area [expr {$area + $ax * $by - $bx * $ay}]
  }
  return [expr {$area / 2.0}]
}

# Each corner of a rectilinear polygon moves inwards by the margin across its
# vertical edge and the margin across its horizontal one.
proc inset_polygon {points margin_x margin_y} {
  set turn [expr {[polygon_area $points] > 0 ? 1 : -1}]
  set count [expr {[llength $points] / 2}]
  set inset {}
  for {set index 0} {$index < $count} {incr index} {
    set before [expr {($index + $count - 1) % $count}]
    set after [expr {($index + 1) % $count}]
    lassign [lrange $points [expr {2 * $before}] [expr {2 * $before + 1}]] px py
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x y
    lassign [lrange $points [expr {2 * $after}] [expr {2 * $after + 1}]] nx ny
    set shift_x 0.0
    set shift_y 0.0
    foreach {ax ay bx by} [list $px $py $x $y $x $y $nx $ny] {
      if {$ax == $bx} {
        set shift_x [expr {-$turn * ($by > $ay ? 1 : -1) * $margin_x}]
      } else {
        set shift_y [expr {$turn * ($bx > $ax ? 1 : -1) * $margin_y}]
      }
    }
    lappend inset [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  return $inset
}

proc utilization {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set points {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend points [um [lindex $point 0]] [um [lindex $point 1]]
  }
  set core_points [inset_polygon $points [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]]]
  set areas [dict create cells 0.0 macros 0.0 physical 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]]} {
      dict set areas physical [expr {[dict get $areas physical] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  dict set areas core [expr {abs([polygon_area $core_points])}]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
  }
  dict set areas rows $rows
  return $areas
}

# CLOCK ARRIVALS
# The latency of a sink is the middle of its early and late arrival of the
# active transition, less the time of the clock edge that launches it.
proc latency {pin clock transition} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set waveform [$clock waveform]
  foreach line [split $text \n] {
    if {[regexp "^\\(([get_name $clock]) (\\^|v)\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> name edge rise_early rise_late fall_early fall_late]} {
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
        return [expr {($early + $late) / 2.0 - $edge_time}]
      }
    }
  }
  return {}
}

proc summary {values} {
  if {![llength $values]} {
    return "count=0"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "count=%d min=%.4f mean=%.4f max=%.4f" [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# The registers that a timed data path joins to a port. Resets that reach
# every register through recovery checks do not count.
proc port_registers {} {
  set found {}
  set data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -edge_triggered -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  set inputs [all_inputs -no_clocks]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[dict exists $data_pins [get_full_name $pin]]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

# A built tree drives no sink over a net with more loads than the fanout limit.
proc crowded {pin} {
  global fanout_limit crowded_nets
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set name [get_full_name $net]
  if {![info exists crowded_nets($name)]} {
    set crowded_nets($name) [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > $fanout_limit}]
  }
  return $crowded_nets($name)
}

# A register is gated when a clock gate stands between it and the port,
# through the buffers and inverters of the tree.
proc gated_sink {pin} {
  global gated_nets
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set name [get_full_name $net]
  if {[info exists gated_nets($name)]} {
    return $gated_nets($name)
  }
  set result 0
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match *slgcp* $cell] || [string match *lgcp* $cell]} {
      set result 1
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $cell]} {
      set input [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/A]
      if {[llength $input]} {
        set result [gated_sink $input]
      }
    }
  }
  set gated_nets($name) $result
  return $result
}

proc sink_group {pin} {
  global level parts
  if {$level ne "flat"} {
    return registers
  }
  set part [lindex [split [get_full_name $pin] /] 0]
  return [expr {$part in $parts ? "$part registers" : "top registers"}]
}

# Macro clock pins: the SRAMs' in a partition, the partitions' at the top
proc macro_clock_pins {} {
  global level parts
  switch $level {
    part { set cells [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] }
    top { set cells [get_cells $parts] }
    flat {
      set cells {}
      foreach name $parts {
        lappend cells {*}[get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" $name/*]
      }
    }
  }
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[regexp {/([AB]_CLK|clk)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# FIGURES
set report [open $out/figures.txt w]
puts $report "level $level"
puts $report "corner $corner"
if {$level ne "flat"} {
  dict for {name area} [utilization] {
    puts $report [format "area_%s %.1f" $name $area]
  }
}

set on_ports [port_registers]
set macro_pins [macro_clock_pins]
set macro_reached [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [dict create]
  set port_sinks {}
  set unclocked {}
  set crowded_sinks 0
  foreach {transition option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $name -edge_triggered -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set value [latency $pin $clock $transition]
      if {$value eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      dict lappend sinks registers $value
      dict lappend sinks [expr {[gated_sink $pin] ? "gated registers" : "ungated registers"}] $value
      if {$level eq "flat"} {
        dict lappend sinks [sink_group $pin] $value
      }
      if {[dict exists $on_ports [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_sinks $value
      }
      incr crowded_sinks [crowded $pin]
    }
  }

  set macro_group [expr {$level eq "top" ? "partition clock pins" : "SRAM clock pins"}]
  foreach pin $macro_pins {
    set value [latency $pin $clock rise]
    if {$value ne ""} {
      dict lappend sinks $macro_group $value
      dict set macro_reached [get_full_name $pin] 1
      incr crowded_sinks [crowded $pin]
    }
  }

  dict for {group values} $sinks {
    puts $report "sinks clock=$name group=[string map {{ } +} $group] [summary $values]"
  }
  puts $report "sinks clock=$name group=port+registers [summary $port_sinks]"
  puts $report [format "clock %s period=%.4f unclocked=%d crowded=%d" $name [get_property $clock period] [llength $unclocked] $crowded_sinks]
  foreach pin [lrange $unclocked 0 9] {
    puts $report "unclocked $name $pin"
  }
}
set unreached 0
foreach pin $macro_pins {
  if {![dict exists $macro_reached [get_full_name $pin]]} {
    incr unreached
    puts $report "unclocked - [get_full_name $pin]"
  }
}
puts $report "macro_clock_pins [llength $macro_pins]"
puts $report "macro_pins_unclocked $unreached"
close $report
show $out/figures.txt
