source [file join [file dirname [info script]] .. top setup.tcl]
source [file join [file dirname [info script]] .. top closing.tcl]
source [file join [file dirname [info script]] .. top scan_stitch.tcl]

set diode sg13g2_antennanp
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fanout_limit 8
set chain_limit 500
set chain_ports {64 65 66 67 68}

# LISTS BETWEEN STAGES
# The patch stage names the cells that it adds and the nets whose pins change,
# and each later stage adds its own. Names are written one a line, as the
# database spells them.
proc read_names {file} {
  set channel [open $file]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}

proc write_names {file names} {
  set channel [open $file w]
  foreach name [lsort -unique $names] {
    puts $channel $name
  }
  close $channel
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# LOCKING
# Every cell of the released layout keeps its place. While the placer runs,
# all cells but the given ones are locked, and afterwards set back to what
# they were.
proc lock_others {movable} {
  set free [dict create]
  foreach name $movable {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# LOADS
# Pins that a net drives, antenna diodes aside, and the output ports on it.
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  set count [llength [signal_loads $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# A held net or cell, such as a tree's or a port's buffer, takes a new pin or
# gives one up all the same, and is held again.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SCAN CHAINS
# Each chain is traced from its scan input through the buffers, inverters and
# delay cells that the flow and its repairs put on it, from a net to the one
# scan data pin that it reaches or to the buffer of a scan output.
proc passes_scan {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]
}

proc next_in_chain {net} {
  set queue [list $net]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$inst getName] $iterm]
      } elseif {[passes_scan $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "the scan net [$net getName] reaches [llength $found] scan data pins or outputs"
  }
  return [lindex $found 0]
}

# Each chain as a list of flops, and for each link the pin that takes it, the
# next flop's scan data pin or the scan output buffer's input.
proc trace_chains {ports} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach port $ports {
    set net [input_net scan_in\[$port\]]
    set flops {}
    set pins {}
    while 1 {
      lassign [next_in_chain $net] kind name pin
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$port\]"} {
          error "the chain from scan_in\[$port\] ends at $name"
        }
        set buffer [port_buffer $name]
        lappend pins [$buffer findITerm A]
        break
      }
      if {[llength $flops] > 2000} {
        error "the chain from scan_in\[$port\] does not end"
      }
      lappend flops [$block findInst $name]
      lappend pins $pin
      set net [[[$block findInst $name] findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "the scan flop $name drives nothing"
      }
    }
    dict set chains $port [list $flops $pins]
  }
  return $chains
}

# The clock port behind a clock pin, through the tree's buffers, inverters and
# clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![clock_cell [$driver getInst]]} {
      return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    set net [$input getNet]
  }
  return {}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
