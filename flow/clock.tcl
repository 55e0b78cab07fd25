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
# A gate drives its bank through a tree of its own, which starts where the
# main tree reaches the gate. A gate of several hundred flops put its bank
# about 0.9 ns behind the ungated registers, and the whole tree was padded to
# match. Each bank is cut by place into clusters of at most 24 flops, halving
# along its longer side, and every cluster but the first gets a copy of the
# gate at its centre, on the same clock, enable and test enable.
set gate_cluster 24

proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [sink_place $iterm]]
    }
  }
  set clusters [split_sinks $sinks $gate_cluster]
  if {[llength $clusters] == 1} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_copy$index]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_copy$index]
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm place
      if {$index} {
        $iterm disconnect
        $iterm connect $net
      }
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr index -1
  if {$index} {
    puts [format "%-44s %4d flops, %2d copies" $name [llength $sinks] $index]
  }
}
global_connect
detailed_placement
puts "clock gate copies: $copies"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced by their
# insertion delay, which put them hundreds of picoseconds off their capture
# registers. Their clock pins leave the clock while the tree is built, and each
# then joins a leaf of its own capture registers. The capture registers stand
# behind a read gate, which stops between reads, so an SRAM takes the nearest
# leaf of the ungated tree instead.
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
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.15 -apply_ndr none -clone_clock_gates

set free_leaves {}
foreach net [clock_nets $clock_net] {
  if {[drives_sinks $net] && ![gated_net $net]} {
    lappend free_leaves $net
  }
}
foreach entry $sram_clocks {
  lassign $entry pin captures
  set place [pin_center $pin]
  set candidates {}
  foreach flop $captures {
    lappend candidates [[$flop findITerm CLK] getNet]
  }
  if {[gated_net [lindex $candidates 0]]} {
    set candidates $free_leaves
  }
  set best {}
  foreach net $candidates {
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $loads >= 8 || [gated_net $net]} {
      continue
    }
    set distance [manhattan $place [pin_center $driver]]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {![llength $best]} {
    error "no ungated leaf near [[$pin getInst] getName] has room for its clock pin"
  }
  $pin connect [lindex $best 0]
  puts [format "%-36s %-6s leaf %s, %.1f um" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [[lindex $best 0] getName] [lindex $best 1]]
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
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {[gated_net $net]} {
    error "$name is on a gated leaf"
  }
  set shared 0
  set gated 0
  foreach flop $captures {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq $net} {
      incr shared
    }
    if {[gated_net $leaf]} {
      incr gated
    }
  }
  if {$shared == 0 && $gated < [llength $captures]} {
    error "$name shares no leaf with its capture registers"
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
