source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(DB)
set block [ord::get_db_block]

# CHAINS IN THE ROUTED NETLIST
# Each chain is traced from scan_in through the buffers, inverters and delay
# cells that repair put on it, from flop to flop, to scan_out. It must pass
# the flops that the stitching listed, in that order, and nothing else. The
# links with an odd number of inverters shift their bit inverted, which test
# patterns have to know.
proc passes {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)\w*$} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The scan data pins and scan outputs that a net reaches through pass cells,
# each with the inverters on its way.
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop [$inst getName] $inversions]
      } elseif {[passes $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [inverts $inst]}]]
          }
        }
      }
    }
  }
  return $found
}

# The stitching's listing, chain by chain
set listed [dict create]
set channel [open $::env(CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^scan_in\[(\d+)\]$} $line -> chain]} {
    dict set listed $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend listed $chain $name
  }
}
close $channel
if {[dict size $listed] == 0} {
  error "no chains listed in $::env(CHAINS)"
}

set faults {}
set report [open $out/../chains.txt w]
dict for {chain names} $listed {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set inversions 0
  set inverting 0
  set index 0
  while 1 {
    set next [reached $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain after [expr {$index ? [lindex $names $index-1] : "scan_in"}] reaches [llength $next] scan pins or ports"
      break
    }
    lassign [lindex $next 0] kind name path_inversions
    incr inversions $path_inversions
    incr inverting [expr {$path_inversions % 2}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]" || $index != [llength $names]} {
        lappend faults "chain $chain ends at $name after $index of [llength $names] flops"
      }
      break
    }
    if {$name ne [lindex $names $index]} {
      lappend faults "chain $chain reaches $name where [lindex $names $index] was listed"
      break
    }
    set net [[[$block findInst $name] findITerm Q] getNet]
    incr index
  }
  puts $report [format "chain %-2d %4d flops, %d inverters, %d links that invert" $chain $index $inversions $inverting]
}
close $report
show $out/../chains.txt
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults in the scan chains of the routed netlist"
}
