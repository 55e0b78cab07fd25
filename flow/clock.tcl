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

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced by their
# insertion delay, which put them hundreds of picoseconds off their capture
# registers. Their clock pins leave the clock while the tree is built, and each
# then joins a leaf of its own capture registers.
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
# The fan-out limit of 8 binds the tree too. Leaves take seven registers, so
# that an SRAM clock pin still fits beside them. The tree is held to 150 ps of
# skew, or it would spend skew on the data paths and move the registers at the
# ports off the mean arrival that their budgets count from.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.15 -apply_ndr none

foreach entry $sram_clocks {
  lassign $entry pin captures
  set place [pin_center $pin]
  set best {}
  foreach flop $captures {
    set net [[$flop findITerm CLK] getNet]
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $loads >= 8} {
      continue
    }
    set distance [manhattan $place [pin_center $driver]]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {![llength $best]} {
    error "no leaf of the capture registers of [[$pin getInst] getName] has room for its clock pin"
  }
  $pin connect [lindex $best 0]
}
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
# the buffering of ports and gets its buffer by hand.
buffer_ports -inputs -outputs
foreach name [unbuffered_ports] {
  if {$name eq "clk"} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name ${name}_port -net_name ${name}_port
}
set missing [lsearch -all -inline -not -exact [unbuffered_ports] clk]
if {[llength $missing]} {
  error "ports without a buffer: $missing"
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.03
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
  error "ports without a buffer after repair: $missing"
}
foreach entry $sram_clocks {
  lassign $entry pin captures
  set net [$pin getNet]
  set shared 0
  foreach flop $captures {
    if {[[$flop findITerm CLK] getNet] eq $net} {
      incr shared
    }
  }
  if {$shared == 0} {
    error "[[$pin getInst] getName]/[[$pin getMTerm] getName] shares no leaf with its capture registers"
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
