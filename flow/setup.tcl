source [file join [file dirname [info script]] views.tcl]
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Slow corner only
proc read_views {} {
  global lef_files slow_libs
  foreach file $lef_files {
    read_lef $file
  }
  foreach file $slow_libs {
    read_liberty $file
  }
}

proc read_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Any warning while the constraints are read, such as a name that matches
# nothing, stops the stage.
proc read_constraints {sdc} {
  global out
  set log $out/constraints.log
  log_begin $log
  read_sdc $sdc
  log_end
  fail_on_warnings $log "the constraints"
}

proc fail_on_warnings {log what} {
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set found [lsearch -all -inline -regexp $lines {(?i)^\[?(warning|error)}]
  if {[llength $found]} {
    puts [join $found \n]
    error "[llength $found] warnings in $what, see $log"
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] \n]
    error "[llength $open] supply pins are unconnected"
  }
}

# MACROS
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The side of a macro's box that its signal pins lie on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distance [dict create \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Each macro lies placed and fixed inside the core, in an orientation that its
# master allows, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $allowed} {
      lappend faults "$name is in [$inst getOrient], which its master does not allow"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] macro faults"
  }
}

# A clock net below a clock gate, reached from the gate's output through
# buffers and inverters alone
proc gated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc show {file} {
  set channel [open $file]
  puts -nonewline [read $channel]
  close $channel
}
