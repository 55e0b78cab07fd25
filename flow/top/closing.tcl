# CLOCK NETWORK
# The nets from a clock port through buffers, inverters and clock gates. The
# clock pins of registers and partitions on a net are its sinks, and a net
# with sinks is a leaf.
proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_\d+$} [[$inst getMaster] getName]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![clock_cell $inst] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# CLOCK FIGURES
# The arrival of a clock's active edge at a pin, early and late. A register
# on the falling edge, such as the TAP's output register, counts from the
# middle of the period, as every clock here has the default waveform.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  foreach {edge offset} [list ^ 0.0 v [expr {[get_property [get_clocks $clock] period] / 2}]] {
    set head "($clock $edge) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
}

# The sinks of a clock by group: each partition's clock pin, and the registers
# of each fence or else of each module at the top of the hierarchy.
proc sink_groups {clock} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock]} {
        set group "$name/[[$iterm getMTerm] getName]"
      } elseif {[$inst getRegion] ne "NULL"} {
        set group "fence [[$inst getRegion] getName]"
      } else {
        regexp {^([^.\[$]+)} $name -> group
      }
      dict lappend groups $group [list "$name/[[$iterm getMTerm] getName]" [[$inst getMaster] isBlock]]
    }
  }
  return $groups
}

# The earliest and the latest arrival in each group.
proc sink_group_latency {clock corner} {
  set result {}
  dict for {group pins} [sink_groups $clock] {
    set early {}
    set late {}
    foreach entry $pins {
      lassign [clock_arrival [get_pins [escape [lindex $entry 0]]] $clock $corner] low high
      lappend early $low
      lappend late $high
    }
    lappend result [list $group [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  return [lsort -index 0 $result]
}

# Insertion delay and skew at the registers alone, midway between the early
# and the late arrival of each, as sign-off counts them. The partitions' clock
# pins stand earlier by the tree inside, which report_clock_skew with the
# inner delay judges.
proc register_latency {clock corner} {
  set values {}
  dict for {group pins} [sink_groups $clock] {
    foreach entry $pins {
      lassign $entry pin macro
      if {!$macro} {
        lassign [clock_arrival [get_pins [escape $pin]] $clock $corner] early late
        lappend values [expr {($early + $late) / 2}]
      }
    }
  }
  if {![llength $values]} {
    error "$clock reaches no register"
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  return [list $least $most [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc write_closing_figures {file corners clocks} {
  set report [open $file w]
  foreach corner $corners {
    puts $report [format "%-44s %9.3f ns" "worst setup slack, $corner" [worst_slack -max -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "total negative setup slack, $corner" [total_negative_slack -max -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "worst hold slack, $corner" [worst_slack -min -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "total negative hold slack, $corner" [total_negative_slack -min -scene $corner]]
    foreach clock $clocks {
      lassign [register_latency $clock $corner] least most mean
      puts $report [format "%-44s %9.3f ns" "$clock insertion delay, $corner, mean" $mean]
      puts $report [format "%-44s %9.3f ns" "$clock insertion delay, $corner, least" $least]
      puts $report [format "%-44s %9.3f ns" "$clock insertion delay, $corner, most" $most]
      puts $report [format "%-44s %9.3f ns" "$clock skew at the registers, $corner" [expr {$most - $least}]]
    }
  }
  close $report
}

# ROUTING FIGURES
proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [llength [lsearch -all -regexp [split [read $channel] \n] $pattern]]
  close $channel
  return $count
}

# Faults of the wiring by metal alone, and apart from them the rings that the
# router closes through a cell's own pin, which join nothing new.
proc wiring_faults {} {
  set total [check_wiring]
  with_output_to_variable text {check_wiring -verbose}
  set loops [llength [lsearch -all -regexp [split $text \n] {^Loop }]]
  return [list [expr {$total - $loops}] $loops]
}

proc center_of_iterm {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
