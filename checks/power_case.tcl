source [file join [file dirname [info script]] .. flow top setup.tcl]

set level $::env(LEVEL)
set load $::env(LOAD)

# LAYOUT
# Power is taken at the typical corner, as the sign-off's power check takes it.
foreach file $lef_files {
  read_lef $file
}
if {$level eq "top"} {
  read_lef $::env(PART_ABSTRACT)
}
read_corner_libraries typ
read_def $::env(DEF)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  read_wire_values
  estimate_parasitics -placement
}
read_constraints $::env(SDC)

# ACTIVITY
# Nothing moves unless set below. Clocks toggle at their periods in every load.
set_power_activity -input -activity 0 -duty 0.5
set registers [all_registers -edge_triggered -output_pins]
set_power_activity -pins $registers -activity 0 -duty 0.5

# Each pin with the output that drives its net
proc net_pins {pins} {
  set found {}
  foreach pin $pins {
    lappend found $pin
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend found {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $found
}

proc report_load {variant} {
  global out
  report_power -instances [get_cells *] -digits 9 > $out/${variant}_instances.txt
  report_power
}

switch $load {
  shift {
    # Random fill: each scan flop toggles in half the cycles of the shift
    # clock, and so does each scan input. The TAP is on no chain and idles.
    set scan_registers [all_registers -clock [get_clocks -quiet {clk hclk}] -edge_triggered -output_pins]
    set_power_activity -pins $scan_registers -activity 0.5 -duty 0.5 -clock clk
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock clk
    report_load shift
  }
  memtest {
    # The clock runs through all of the level. Its clock gates stay shut, as
    # the units behind them idle, but for the memory test's own control block,
    # which runs, and for the SRAM read gates of the partition under test below.
    proc gate_pins {pattern} {
      set found {}
      foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
        if {[regexp $pattern [get_full_name $gate]]} {
          lappend found {*}[get_pins [get_full_name $gate]/GATE]
        }
      }
      return $found
    }
    set gates [gate_pins .]
    if {[llength $gates]} {
      set_power_activity -pins [net_pins $gates] -activity 0 -duty 0
    }
    set test_gates [gate_pins {^u_mbist\\?[./]}]
    if {[llength $test_gates]} {
      set_power_activity -pins [net_pins $test_gates] -activity 0 -duty 1
    }
    set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
    proc sram_pins {pattern} {
      global srams
      set found {}
      foreach sram $srams {
        lappend found {*}[get_pins -quiet [get_full_name $sram]/$pattern]
      }
      return $found
    }

    # Every SRAM disabled: the partitions not under test, and the top
    if {[llength $srams]} {
      set_power_activity -pins [net_pins [sram_pins ?_MEN]] -activity 0 -duty 0
    }
    report_load idle

    # March C- on one partition: the single-port SRAMs and port A of the
    # two-port ones access every cycle, half of them reads and half writes.
    # The address steps 6 times in 10 cycles, two bits a step, so each of the
    # 9 address bits toggles 0.13 times a cycle. The checkerboard half of the
    # test flips every data bit at each step, 0.3 a cycle on average, and the
    # solid half only between elements. Port B waits for the second pass.
    if {[llength $srams]} {
      set read_gates [gate_pins {^u_(blk[0-9]|red|black)\\?[./]u_(a_|b_)?read_gate}]
      if {[llength $read_gates]} {
        set_power_activity -pins [net_pins $read_gates] -activity 0 -duty 1
      }
      set_power_activity -pins [net_pins [sram_pins A_ADDR*]] -activity 0.13 -duty 0.5 -clock clk
      set_power_activity -pins [net_pins [sram_pins A_DIN*]] -activity 0.3 -duty 0.5 -clock clk
      set_power_activity -pins [sram_pins A_DOUT*] -activity 0.3 -duty 0.5 -clock clk
      set_power_activity -pins [net_pins [sram_pins A_MEN]] -activity 0 -duty 1
      foreach {variant read write} {read 1 0 write 0 1} {
        set_power_activity -pins [net_pins [sram_pins A_REN]] -activity 0 -duty $read
        set_power_activity -pins [net_pins [sram_pins A_WEN]] -activity 0 -duty $write
        report_load $variant
      }
    }
  }
  workload {
    # The activity of the workload's sweeps, from the bench's run on the RTL:
    # each register's output, each input port and each SRAM pin that its
    # wrapper drives from a net of its own. The rest follows through the logic.
    set table [open $::env(ACTIVITY)]
    set nets [dict create]
    set pin_nets {}
    while {[gets $table line] >= 0} {
      set words [split $line]
      switch [lindex $words 0] {
        net { dict set nets [lindex $words 1] [lrange $words 2 3] }
        macro { lappend pin_nets [lrange $words 1 4] }
      }
    }
    close $table

    proc plain {name} {
      return [string map {\\ {}} $name]
    }
    proc lay {pins key} {
      global nets
      if {![dict exists $nets $key]} {
        return 0
      }
      lassign [dict get $nets $key] activity duty
      set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
      return 1
    }

    set total 0
    set mapped 0
    foreach cell [all_registers -edge_triggered -cells] {
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
      }
      # The spare flops are not in the RTL run, and none switches in the
      # workload: the free ones are held in reset.
      if {[string match spare_* [plain [get_full_name $cell]]]} {
        set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 0 -duty 0
        continue
      }
      incr total
      regsub {\$_[A-Z0-9_]+_$} [plain [get_full_name $cell]] {} register
      incr mapped [lay [get_pins -of_objects $cell -filter "direction == output"] $register]
    }
    set ports 0
    foreach port [all_inputs -no_clocks] {
      set key [plain [get_full_name $port]]
      if {[dict exists $nets $key]} {
        lassign [dict get $nets $key] activity duty
        set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk
        incr ports
      }
    }

    # An access raises the read or write enable with the memory enable. The
    # timer takes the pins as independent, so the memory enable is held high
    # and the read and write enables carry each access once.
    set sram_pins 0
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
      set name [plain [get_full_name $cell]]
      foreach entry $pin_nets {
        lassign $entry master instance pin net
        if {[get_property $cell ref_name] ne $master || [file extension $name] ne ".$instance"} {
          continue
        }
        set wrapper [file rootname $name]
        foreach sram_pin [get_pins -quiet [get_full_name $cell]/$pin*] {
          set tail [string range [plain [get_full_name $sram_pin]] [string length $name/$pin] end]
          if {$tail ne "" && ![string match {\[*\]} $tail]} {
            continue
          }
          if {[string match *_MEN $pin]} {
            set_power_activity -pins $sram_pin -activity 0 -duty 1
            incr sram_pins
          } elseif {$pin ni {A_CLK B_CLK}} {
            incr sram_pins [lay $sram_pin $wrapper.$net$tail]
          }
        }
      }
    }
    set figures [open $out/workload.txt w]
    puts $figures "registers $total"
    puts $figures "registers_with_activity $mapped"
    puts $figures "ports_with_activity $ports"
    puts $figures "sram_pins_with_activity $sram_pins"
    close $figures
    show $out/workload.txt
    report_load workload
  }
  default {
    error "unknown load $load"
  }
}
