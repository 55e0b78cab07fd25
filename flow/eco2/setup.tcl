source [file join [file dirname [info script]] .. eco setup.tcl]

set repeaters {sg13g2_buf_4 sg13g2_dlygate4sd3_1}

# CELLS AS THEY STAND
# Name, master, place and orientation of every cell. A change in metal alone
# leaves them all as they are.
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc compare_cell_records {before after} {
  set faults {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name was removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend faults "$name changed from $entry to [dict get $after $name]"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name [lindex $entry 0] was added"
    }
  }
  return $faults
}

proc write_cell_record {file record} {
  set channel [open $file w]
  dict for {name entry} $record {
    puts $channel [list $name {*}$entry]
  }
  close $channel
}

proc read_cell_record {file} {
  set record [dict create]
  foreach line [read_names $file] {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
  return $record
}

# SPARES
# A spare is free while every input but the clock is on the net of its own
# tie cell, spare_G_K_tie, and its outputs drive nothing.
proc is_spare {inst} {
  return [regexp {^spare_\d+_\d+$} [$inst getName]]
}

proc tie_net {inst} {
  set tie [[ord::get_db_block] findInst [$inst getName]_tie]
  if {$tie eq "NULL" || [$tie findITerm L_LO] eq "NULL" || [[$tie findITerm L_LO] getNet] eq "NULL"} {
    error "the spare [$inst getName] has no tie cell"
  }
  return [[[$tie findITerm L_LO] getNet] getName]
}

proc is_tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_is_free {inst} {
  set tie [tie_net $inst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [load_count $net] > 0} {
        return 0
      }
    } elseif {![$iterm isClocked] && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 0
    }
  }
  return 1
}

proc free_spares {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst] && [[$inst getMaster] getName] in $masters && [spare_is_free $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# The session of the ECO's closing stages: both corners, the constraints read
# around a timing of the design as in the route of the released top. A DEF
# is read as a new design.
proc open_closing_session {file} {
  global dont_use
  read_top_corners {slow fast}
  if {[file extension $file] eq ".def"} {
    read_def $file
  } else {
    read_db $file
  }
  read_forecast_wire_values
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  worst_slack -max
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_routing_layers -signal Metal2-TopMetal1
  set_dont_use $dont_use
}
