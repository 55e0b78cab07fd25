# CORNERS
# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one, in one session. The fast SRAM views are characterized at -55 C and
# the cells' at -40 C, both the kit's fastest.
set corner_views [dict create \
  slow {cells slow_1p08V_125C sram slow_1p08V_125C} \
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}]

proc read_corner_views {corners} {
  global lef_files platform kit sram_1p sram_2p corner_views
  foreach file $lef_files {
    read_lef $file
  }
  define_corners {*}$corners
  foreach corner $corners {
    set cells [dict get $corner_views $corner cells]
    set sram [dict get $corner_views $corner sram]
    foreach file [list $platform/lib/sg13g2_stdcell_$cells.lib \
      $kit/sg13g2_sram/lib/${sram_1p}_$sram.lib $kit/sg13g2_sram/lib/${sram_2p}_$sram.lib] {
      if {![file exists $file]} {
        error "no Liberty view $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# The SRAMs' clock pins and the registers that capture each read port, by the
# wrappers' names: A_CLK with rdata or a_rdata, B_CLK with b_rdata.
proc sram_ports {} {
  set ports {}
  foreach inst [block_instances] {
    if {![regexp {^(u_\w+)\.u_macro$} [$inst getName] -> wrapper]} {
      error "macro [$inst getName] is not inside an SRAM wrapper"
    }
    foreach {pin pattern} [list A_CLK "^${wrapper}\\.(a_)?rdata\\\\?\\\[" B_CLK "^${wrapper}\\.b_rdata\\\\?\\\["] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set captures {}
      foreach flop [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$flop getName]] && [$flop findITerm CLK] ne "NULL"} {
          lappend captures $flop
        }
      }
      if {![llength $captures]} {
        error "no capture registers found for [$inst getName]/$pin"
      }
      lappend ports [list $iterm $captures]
    }
  }
  return $ports
}

# Cells that repairs may not use, as in placement
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# FLOW CONSTRAINTS
# The stages time scan shift with the functional clock, so scan_en and
# test_mode are left free here, with the budget of the other ports, and the
# shift paths get hold repair. Sign-off holds them in each mode. Hold into the SRAMs is repaired to 0.1 ns beyond
# the uncertainty, kept in hand against the extracted layout at sign-off.
proc read_flow_constraints {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set outside [at_mean_arrival clk]
  set budget [expr {0.6 * [get_property [get_clocks clk] period]}]
  set_input_delay {*}$outside -max $budget $test_ports
  set_input_delay {*}$outside -min 0.0 $test_ports
  set pins {}
  foreach entry [sram_ports] {
    set pin [lindex $entry 0]
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set_clock_uncertainty -hold 0.15 [get_pins $pins]
}

# PLACES
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK NETWORK
# The nets from the clock port through buffers, inverters and clock gates. A
# net that reaches a register or macro clock pin is a leaf.
proc clock_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_\d+$} [[$inst getMaster] getName]]
}

proc clock_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
            lappend found [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![clock_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# PORT BUFFERS
# An input that drives anything drives one buffer alone, and an output is
# driven by a buffer that drives nothing else. Antenna diodes do not count.
proc unbuffered_ports {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $iterm
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] && ([llength $loads] != 1 || ![buffer [lindex $loads 0]])} {
        lappend missing [$bterm getName]
      }
    } elseif {[llength $drivers] != 1 || [llength $loads] || [llength [$net getBTerms]] != 1 || ![buffer [lindex $drivers 0]]} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

# The tree builder may root the clock's tree at an inverter, which serves the
# port as a buffer does.
proc buffer {iterm} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]
}

# FIGURES
# Insertion delay and skew are read at the register and SRAM clock pins of
# each corner, early against late with the derates. The clock gates, which the
# tree clocks early on purpose, are left out.
proc clock_latency {corner} {
  with_output_to_variable text {report_clock_latency -scenes $corner -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
    error "no clock latency at the $corner corner"
  }
  return [list $early $late]
}

proc write_timing_figures {file corners} {
  set report [open $file w]
  foreach corner $corners {
    lassign [clock_latency $corner] early late
    puts $report [format "%-44s %9.3f ns" "worst setup slack, $corner" [worst_slack -max -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "total negative setup slack, $corner" [total_negative_slack -max -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "worst hold slack, $corner" [worst_slack -min -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "total negative hold slack, $corner" [total_negative_slack -min -scene $corner]]
    puts $report [format "%-44s %9.3f ns" "clock insertion delay, $corner, least" $early]
    puts $report [format "%-44s %9.3f ns" "clock insertion delay, $corner, most" $late]
    puts $report [format "%-44s %9.3f ns" "clock skew, $corner" [expr {$late - $early}]]
  }
  close $report
}

proc count_lines {file pattern} {
  set channel [open $file]
  set count [llength [lsearch -all -regexp [split [read $channel] \n] $pattern]]
  close $channel
  return $count
}

# WIRING
# Faults of the wiring by metal alone, and apart from them the rings that the
# router closes through a cell's own pin shape, which join nothing new.
proc wiring_faults {} {
  set total [check_wiring]
  with_output_to_variable text {check_wiring -verbose}
  set loops [llength [lsearch -all -regexp [split $text \n] {^Loop }]]
  return [list [expr {$total - $loops}] $loops]
}
