source [file join [file dirname [info script]] .. top setup.tcl]

set parts {u_part0 u_part1 u_part2 u_part3}

# LIBRARIES BY CORNER
# Cells and SRAMs of each corner, and at the top the partition's timing model
# of that corner, each read for its own corner of the session.
proc read_level_libraries {corners} {
  global design part part_views sram_1p sram_2p corner_suffix
  define_corners {*}$corners
  foreach corner $corners {
    if {![dict exists $corner_suffix $corner]} {
      error "unknown corner $corner"
    }
    set cells [dict get $corner_suffix $corner cells]
    set sram [dict get $corner_suffix $corner sram]
    read_liberty -corner $corner [corner_library sg13g2_stdcell_$cells sg13g2_stdcell]
    read_liberty -corner $corner [corner_library ${sram_1p}_$sram sg13g2_sram]
    read_liberty -corner $corner [corner_library ${sram_2p}_$sram sg13g2_sram]
    if {$design eq "irc_top"} {
      read_liberty -corner $corner $part_views/${part}_$corner.lib
    }
  }
}

# The sign-off's parasitics of a corner, named as the cells' Liberty ends.
proc corner_parasitics {folder corner} {
  global corner_suffix
  set file $folder/[dict get $corner_suffix $corner cells].spef
  if {![file exists $file]} {
    error "no parasitics $file"
  }
  return $file
}

# LEVELS
# A level is timed from the sign-off's netlist and parasitics of its layout.
# The top links the partition's timing models, or, flat, the partition's
# netlist with its parasitics under each of the four instances.
proc read_level {corners {flat 0}} {
  global design part parts
  read_level_libraries $corners
  if {$flat} {
    read_verilog $::env(PART_NETLIST)
  }
  read_verilog $::env(NETLIST)
  link_design $design
  read_level_parasitics $corners $flat
}

proc read_level_parasitics {corners {flat 0}} {
  global parts
  foreach corner $corners {
    if {$flat} {
      foreach name $parts {
        read_spef -corner $corner -path $name [corner_parasitics $::env(PART_SPEF_DIR) $corner]
      }
    }
    read_spef -corner $corner [corner_parasitics $::env(SPEF_DIR) $corner]
  }
}

# CONSTRAINTS
# Any warning while the constraints are read stops the session, but at the
# top the partitions' models warn of their pins tied to constants, part_id and
# the outer exchange inputs, which they cannot see through (STA-3793).
proc read_level_constraints {sdc} {
  global out design
  set log $out/constraints.log
  log_begin $log
  read_sdc $sdc
  log_end
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  foreach line [lsearch -all -inline -regexp $lines {(?i)^\[?(warning|error)}] {
    if {$design ne "irc_top" || ![string match {*STA-3793*} $line]} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    puts [join $found \n]
    error "[llength $found] warnings in the constraints, see $log"
  }
}

# A copy of a level's constraints without set_driving_cell, which a timing
# model would count into every arc.
proc constraints_without_drivers {sdc folder} {
  file mkdir $folder
  foreach source [glob [file join [file dirname $sdc] *.sdc]] {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set channel [open [file join $folder [file tail $source]] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
  }
  return [file join $folder [file tail $sdc]]
}

# The ports of a module in a netlist, as {direction range name} each.
proc netlist_ports {netlist module} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start [string first "module $module " $text]
  if {$start < 0} {
    set start [string first "module $module(" $text]
  }
  if {$start < 0} {
    error "$netlist defines no module $module"
  }
  set end [string first "endmodule" $text $start]
  set body [string range $text $start $end]
  set ports {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;} $body] {
    lappend ports $direction $range $name
  }
  if {![llength $ports]} {
    error "no port declarations for $module in $netlist"
  }
  return $ports
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
