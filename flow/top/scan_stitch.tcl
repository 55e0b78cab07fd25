# The top's scan flops are cut into chains by clock domain and stitched by
# place. chains is a list of {clock count first_port} with the chains of one
# clock on scan_in and scan_out from first_port up. Flops whose clock pin is
# not on one of these clocks stay out, as do plain flops.

# The clock net of a register, back through clock gates and buffers to a net
# in domains, or the register's own net where none leads there
proc domain_net {net domains} {
  set start $net
  for {set depth 0} {$depth < 16 && ![dict exists $domains [$net getName]]} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $start
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_buf_\d+$} $master]} {
      set input [$driver findITerm A]
    } else {
      return $start
    }
    if {[$input getNet] eq "NULL"} {
      return $start
    }
    set net [$input getNet]
  }
  return $net
}

proc stitch_scan_chains {chains limit {hop_limit 300.0}} {
  set block [ord::get_db_block]

  # FLOPS BY CLOCK
  set domains [dict create]
  foreach entry $chains {
    lassign $entry clock count first
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock port $clock is missing"
    }
    dict set domains [[$port getNet] getName] $clock
  }
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      set clock_net [domain_net $clock_net $domains]
    }
    if {$clock_net eq "NULL" || ![dict exists $domains [$clock_net getName]]} {
      error "scan flop [$inst getName] is on no clock of the chains"
    }
    dict lappend flops [dict get $domains [$clock_net getName]] $inst
  }

  # SYNCHRONIZERS
  # A first stage is followed in its chain by the stage that it feeds, so that
  # it feeds that flop alone and never ends a chain.
  set units [dict create]
  set followers [dict create]
  dict for {clock members} $flops {
    foreach inst $members {
      if {![regexp {\.stage1\$} [$inst getName]]} {
        continue
      }
      set next {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        error "the synchronizer stage [$inst getName] feeds [llength $next] scan flops"
      }
      dict set followers [$inst getName] [lindex $next 0]
    }
  }
  set seconds [lmap inst [dict values $followers] {$inst getName}]

  set report {}
  foreach entry $chains {
    lassign $entry clock count first
    set members [dict get $flops $clock]
    set total [llength $members]
    if {$total > $count * $limit} {
      error "$total flops on $clock do not fit $count chains of $limit"
    }

    # ORDER BY PLACE
    # A walk from the chains' ports to the nearest flop not yet taken, with a
    # synchronizer's two stages as one step, cut into chains of equal length.
    set x [um [[[$block findBTerm scan_in\[$first\]] getBBox] xMin]]
    set y [um [[[$block findBTerm scan_in\[$first\]] getBBox] yMin]]
    set left [dict create]
    foreach inst $members {
      if {[$inst getName] ni $seconds} {
        dict set left [$inst getName] [center_of $inst]
      }
    }
    set order {}
    while {[dict size $left]} {
      set best {}
      dict for {name place} $left {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $name
        }
      }
      lappend order $nearest
      lassign [dict get $left $nearest] x y
      dict unset left $nearest
      if {[dict exists $followers $nearest]} {
        set second [dict get $followers $nearest]
        lappend order [$second getName]
        lassign [center_of $second] x y
      }
    }

    # STITCH
    # Each flop shifts from the one before it, the first from its chain's
    # scan_in. The buffer that drove scan_out low takes the last flop's output.
    set from 0
    for {set index 0} {$index < $count} {incr index} {
      set to [expr {max($from, ($index + 1) * $total / $count - 1)}]
      if {[lindex $order $to] in [dict keys $followers]} {
        incr to
      }
      if {$index == $count - 1} {
        set to [expr {$total - 1}]
      }
      set chain [end_on_reset [lrange $order $from $to] [dict keys $followers] $seconds]
      set from [expr {$to + 1}]
      set port [expr {$first + $index}]
      set previous [input_net scan_in\[$port\]]
      set length 0.0
      set place {}
      set hops {}
      foreach name $chain {
        set inst [$block findInst $name]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net $inst]
        set here [center_of $inst]
        if {[llength $place]} {
          set hop [expr {abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
          set length [expr {$length + $hop}]
          if {$hop > $hop_limit} {
            lappend hops [list $data $place]
          }
        }
        set place $here
      }

      # The chain's input reaches its first flop through a delay cell. In scan
      # shift the port's budget starts from the clock's mean arrival with no
      # hold margin, which the functional constraints, where the scan ports
      # are untimed, do not show.
      set head [[$block findInst [lindex $chain 0]] findITerm SCD]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [get_pins [escape "[[$head getInst] getName]/[[$head getMTerm] getName]"]] \
        -location [center_of [$head getInst]] -buffer_name scan_hold -net_name scan_hold_net

      # A long hop between two flops starts with a buffer beside the flop that
      # drives it, so that the wire does not load the flop's own output.
      foreach hop $hops {
        lassign $hop data place
        set pin "[[$data getInst] getName]/[[$data getMTerm] getName]"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [escape $pin]] \
          -location $place -buffer_name scan_hop -net_name scan_hop_net
      }
      set buffer [port_buffer scan_out\[$port\]]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $previous
        }
      }
      lappend report [list $port $clock $chain $length]
    }
  }
  remove_unloaded_constants
  foreach inst [$block getInsts] {
    if {[string match scan_hop* [$inst getName]] || [string match scan_hold* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  check_scan_chains $report $limit [dict keys $followers]
  return $report
}

# A register without reset has its reset pin held high, and after reset shows
# an unknown value until its first load, which at the end of a chain would
# reach scan_out in functional mode. The last flop of the chain with a reset,
# neither stage of a synchronizer, moves to its end.
proc end_on_reset {chain firsts seconds} {
  set block [ord::get_db_block]
  if {[has_reset [$block findInst [lindex $chain end]]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set name [lindex $chain $index]
    if {$name ni $firsts && $name ni $seconds && [has_reset [$block findInst $name]]} {
      return [concat [lreplace $chain $index $index] [list $name]]
    }
  }
  error "no flop of the chain from [lindex $chain 0] has a reset to end it"
}

# A register has a reset unless its reset pin is held high by a tie cell,
# directly or through buffers.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_buf_\d+$} $master] || [[$driver findITerm A] getNet] eq "NULL"} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or has no net"
  }
  return [$bterm getNet]
}

# The net behind an input port's buffer, or the port's own net if it has none.
proc input_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_shift"]
  }
  return [$pin getNet]
}

# The one buffer that drives an output port.
proc port_buffer {name} {
  set drivers {}
  foreach iterm [[port_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
    error "$name is not driven by one buffer"
  }
  return [lindex $drivers 0]
}

# The tie cells on the scan data pins and the constant on the scan outputs now
# drive nothing, and go, with every buffer or tie cell left without a load.
proc remove_unloaded_constants {} {
  set block [ord::get_db_block]
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set loaded 1
        }
      }
      if {!$loaded} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      return
    }
    foreach inst $found {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

# The buffer at the start of a long hop that drives a net, if any.
proc hop_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_hop* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc hold_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_hold* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Every scan flop lies in one chain of at most the limit, shifting from the
# flop before it or its chain's input, and its last flop reaches scan_out. A
# synchronizer's first stage is followed by its second and ends no chain, no
# chain ends on a register without reset, and no scan data pin is left open or
# on a constant.
proc check_scan_chains {report limit first_stages} {
  set block [ord::get_db_block]
  set faults {}
  set seen [dict create]
  foreach entry $report {
    lassign $entry port clock chain
    if {[llength $chain] > $limit} {
      lappend faults "chain $port has [llength $chain] flops"
    }
    set expected [input_net scan_in\[$port\]]
    set previous {}
    foreach name $chain {
      if {[dict exists $seen $name]} {
        lappend faults "$name is in two chains"
      }
      dict set seen $name $port
      set inst [$block findInst $name]
      set data [[$inst findITerm SCD] getNet]
      set hop [hop_buffer $data]
      if {$hop eq ""} {
        set hop [hold_buffer $data]
      }
      if {$data ne $expected && ($hop eq "" || [[$hop findITerm A] getNet] ne $expected)} {
        lappend faults "$name does not shift from the flop before it"
      }
      if {$previous in $first_stages && [[[$inst findITerm D] getNet] getName] ne [[[[$block findInst $previous] findITerm Q] getNet] getName]} {
        lappend faults "the synchronizer stage $previous is followed by $name"
      }
      set expected [[$inst findITerm Q] getNet]
      set previous $name
    }
    if {$previous in $first_stages} {
      lappend faults "chain $port ends on the synchronizer stage $previous"
    }
    if {$previous ne "" && ![has_reset [$block findInst $previous]]} {
      lappend faults "chain $port ends on $previous, which has no reset"
    }
    set buffer [port_buffer scan_out\[$port\]]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $expected} {
        lappend faults "scan_out\[$port\] is not driven from the end of its chain"
      }
    }
  }
  foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [$data getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName] has its scan data pin open"
    } elseif {![dict exists $seen [$inst getName]]} {
      lappend faults "[$inst getName] is in no chain"
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] faults in the scan chains"
  }
}
