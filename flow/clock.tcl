source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] closing.tcl]

read_corner_views {slow fast}
read_db $::env(DB)
read_constraints $::env(SDC)
read_flow_constraints
read_wire_values
set_routing_layers -signal Metal1-Metal5
set_dont_use $dont_use
check_macros
set block [ord::get_db_block]

# CLOCK GATE COPIES
source [file join [file dirname [info script]] gate_copies.tcl]
set copies [copy_clock_gates 24]
global_connect
detailed_placement
puts "clock gate copies: $copies"

# SRAM CLOCK PINS
# The SRAMs' clock-to-output is 6.5 to 6.9 ns at the slow corner with the
# derate, and their read registers, behind read gates, see the clock about
# 1.3 ns after the port. At 140 MHz the read path fits only with the SRAM's
# clock well ahead of its registers' (doc/flow.rst, SRAM clock skew). The
# clock pins leave the clock while the tree is built. Then each SRAM's branch
# leaves an upper net of the tree through a cell beside that net's driver, so
# that the tree carries one input and no long wire, and a buffer beside the
# clock pin drives the pin.
# The inputs of the SRAMs lose that much setup, which their negative setup
# times cover, and gain it on hold.
set sram_clocks [sram_ports]
set clock_net [[$block findBTerm clk] getNet]
foreach entry $sram_clocks {
  lassign $entry pin captures
  if {[$pin getNet] ne $clock_net} {
    error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not on clk"
  }
  $pin disconnect
}

# TREE
# The fan-out limit of 8 binds the tree too; leaves take seven registers. The
# tree is held to 150 ps of skew, or it would spend skew on the data paths and
# move the registers at the ports off the mean arrival that their budgets
# count from.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.15 -apply_ndr none -clone_clock_gates

set db_units [$block getDbUnitsPerMicron]
proc place_at {inst place} {
  global db_units
  $inst setLocation [expr {round([lindex $place 0] * $db_units)}] [expr {round([lindex $place 1] * $db_units)}]
  $inst setPlacementStatus PLACED
}

# Nets of the tree by the cells between them and the port, and by polarity.
proc tree_levels {root} {
  set levels [dict create $root {0 0}]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $levels $net] depth inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![clock_cell $inst]} {
        continue
      }
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $levels $next]} {
          dict set levels $next [list [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
          lappend queue $next
        }
      }
    }
  }
  return $levels
}

# Each SRAM takes the net of the tree's levels 2 to 4 where the clock, by the
# placement's estimate, arrives soonest once its branch's wire is counted
# (0.3 ns a millimetre), at most two SRAMs a net. The cell
# at the tap is a buffer on a net of true polarity, an inverter on an inverted
# one.
set sram_tap_depth 4
set sram_taps_per_net 2
set sram_wire_ns_per_um 0.0003
set levels [tree_levels $clock_net]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_sources {}
dict for {net level} $levels {
  lassign $level depth inverted
  set driver [net_driver $net]
  if {$depth > 1 && $depth <= $sram_tap_depth && ![gated_net $net] && $driver ne "NULL"} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    lappend sram_sources [list $net $inverted $arrival [pin_center $driver]]
  }
}
if {![llength $sram_sources]} {
  error "the clock tree has no ungated net on levels 2 to $sram_tap_depth"
}
set taps [dict create]
foreach entry $sram_clocks {
  lassign $entry pin captures
  set place [pin_center $pin]
  set best {}
  foreach source $sram_sources {
    lassign $source net inverted arrival driver_place
    if {[llength [$net getITerms]] - 1 >= 8 || ([dict exists $taps $net] &&
      [dict get $taps $net] >= $sram_taps_per_net)} {
      continue
    }
    set distance [manhattan $place $driver_place]
    set estimate [expr {$arrival + $sram_wire_ns_per_um * $distance}]
    if {![llength $best] || $estimate < [lindex $best 4]} {
      set best [list $net $inverted $driver_place $distance $estimate]
    }
  }
  if {![llength $best]} {
    error "no upper net of the tree has room for [[$pin getInst] getName]"
  }
  lassign $best net inverted driver_place distance estimate
  dict incr taps $net
  set wrapper [lindex [split [[$pin getInst] getName] .] 0]
  set name ${wrapper}_[string tolower [[$pin getMTerm] getName]]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster \
    [expr {$inverted ? "sg13g2_inv_16" : "sg13g2_buf_16"}]] ${name}_tap]
  [$tap findITerm A] connect $net
  set branch [odb::dbNet_create $block ${name}_branch]
  [$tap findITerm [expr {$inverted ? "Y" : "X"}]] connect $branch
  place_at $tap $driver_place
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  [$buffer findITerm A] connect $branch
  set output [odb::dbNet_create $block ${name}_buffer_net]
  [$buffer findITerm X] connect $output
  $pin connect $output
  place_at $buffer $place
  puts [format "%-22s %-6s tap on level %d net %s, branch %.1f um, about %.2f ns" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [lindex [dict get $levels $net] 0] [$net getName] $distance $estimate]
}
global_connect
detailed_placement

# TRUNKS
# Clock nets above the leaves are routed at twice the width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach net [clock_nets $clock_net] {
  if {![drives_sinks $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival of the clock at the registers,
# which is known only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC)
read_flow_constraints

# PORTS
# Every port that switches gets a buffer of its own. The reset is left out by
# the buffering of ports and gets its buffer by hand. Setup repair at 140 MHz
# took the reset's buffer out again and hung its loads on the port, and hold
# repair hung delay cells on some inputs beside their buffers, so every port
# gets its buffer back after each repair.
proc buffer_free_ports {} {
  foreach name [unbuffered_ports] {
    if {$name eq "clk"} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -buffer_name ${name}_port -net_name ${name}_port
  }
  set missing [lsearch -all -inline -not -exact [unbuffered_ports] clk]
  if {[llength $missing]} {
    error "ports without a buffer: $missing"
  }
}
buffer_ports -inputs -outputs
buffer_free_ports

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
buffer_free_ports
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
buffer_free_ports
detailed_placement
connect_supplies
check_placement -verbose

# CHECKS
# Repair may take out buffers, so the ports are checked again, the clock port
# too, which now drives the root of the tree.
check_macros
check_supplies
set missing [unbuffered_ports]
if {[llength $missing]} {
  foreach name $missing {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      puts "$name: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "ports without a buffer after repair: $missing"
}
foreach entry $sram_clocks {
  lassign $entry pin captures
  set net [$pin getNet]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match *_buffer [[$driver getInst] getName]] || [gated_net $net]} {
    error "$name is not on its own SRAM clock buffer"
  }
}
estimate_parasitics -placement
set log $out/setup.log
log_begin $log
check_setup -verbose
log_end
fail_on_warnings $log "the timing setup"

# REPORTS
write_timing_figures $out/../clock_timing.txt {slow fast}
set report [open $out/../clock_timing.txt a]
puts $report [format "%-44s %9d" "clock nets" [llength [clock_nets $clock_net]]]
puts $report [format "%-44s %9d" "clock nets at double width and spacing" $trunks]
close $report
show $out/../clock_timing.txt
log_begin $out/reports.txt
report_cts
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}
report_design_area
report_cell_usage
log_end

write_db $out/clock.odb
