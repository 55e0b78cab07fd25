source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held.tcl]

# The run ends with the checks of the released top's route.
check_run {placement power_grid routed route_violations antennas clocked setup hold limits}
open_closing_session $::env(DB)
set block [ord::get_db_block]
set clocks {clk hclk tck}
set rerouted [read_names $::env(TOUCHED)]
set faults {}

# CELLS
# The same cells as ECO 1's routed top, each with its master, place and
# orientation, fill included.
foreach fault [compare_cell_records [read_cell_record $::env(CELLS)] [cell_record]] {
  lappend faults $fault
}

# FINAL CHECKS
# Those of the released top's route and of ECO 1.
check_placement -verbose
check_macros
check_inside_die
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} result] || $result == 0} {
    error "cells on $net are cut off from the power grid, see $out/grid_$net.rpt"
  }
}
set markers [check_markers $out/final_drc.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
lassign [wiring_faults] opens loops
if {$markers > 0} {
  lappend faults "$markers routing rule markers, see $out/final_drc.rpt"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations, see $out/antenna.rpt"
}
if {$opens > 0} {
  lappend faults "$opens wiring faults"
}
set missing [unbuffered_ports $clocks]
if {[llength $missing]} {
  lappend faults "ports without a buffer: [lrange $missing 0 19]"
}
foreach clock $clocks {
  set net [[$block findBTerm $clock] getNet]
  if {[llength [sinks_of $net]]} {
    lappend faults "the port $clock drives clock pins without a tree"
  }
  foreach net [clock_nets $net] {
    if {![llength [sinks_of $net]] && ([$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk")} {
      lappend faults "the clock net [$net getName] above the leaves is not at double width and spacing"
    }
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "the routed net $name is gone"
  } elseif {[load_count $net] > $fanout_limit && ![is_tie_net $net]} {
    lappend faults "$name has [load_count $net] loads, over the limit of $fanout_limit"
  }
}

# SCAN CHAINS
# Traced again through what the flows added. Spare flops, a used one too,
# stay off the chains with their scan pins tied.
set chains [trace_chains $chain_ports]
set chained [dict create]
dict for {port entry} $chains {
  lassign $entry flops pins
  if {[llength $flops] > $chain_limit} {
    lappend faults "chain $port has [llength $flops] flops"
  }
  foreach flop $flops {
    dict set chained [$flop getName] $port
  }
}
set off_chain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [dict exists $chained [$inst getName]]} {
    continue
  }
  if {[is_spare $inst]} {
    if {![spare_is_free $inst]} {
      lappend off_chain [$inst getName]
    }
  } else {
    lappend faults "the scan flop [$inst getName] is in no chain"
  }
}

# SPARES USED
# Each spare now in use, its master, its place, what it stands for and the
# function that it now has, each pin named by its net.
set roles [dict create]
foreach line [read_names $::env(USED)] {
  lassign [split $line \t] name master role function
  dict set roles $name [list $role $function]
}
foreach name [read_names $::env(REPAIRED)] {
  set inst [$block findInst $name]
  set role [expr {[string match *dlygate* [[$inst getMaster] getName]] ? "delay cell of the repair" : "repeater of the repair"}]
  dict set roles $name [list $role "[[[$inst findITerm X] getNet] getName] = [[[$inst findITerm A] getNet] getName]"]
}
set used_report [open $out/../used_spares.txt w]
puts $used_report [format "%-14s %-22s %-18s %-26s %s" spare master place role function]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![is_spare $inst] || [spare_is_free $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $roles $name]} {
    lappend faults "the spare $name is in use, which neither the plan nor the repair did"
    continue
  }
  lassign [dict get $roles $name] role function
  lassign [instance_center $inst] x y
  puts $used_report [format "%-14s %-22s %-18s %-26s %s" $name [[$inst getMaster] getName] [format "%.2f %.2f" $x $y] $role $function]
}
close $used_report
write_names $out/../touched.txt $rerouted

# The database and the DEF are written before extraction, which would drop
# the router's patches.
write_db $out/../final.odb
write_def $out/../final.def
write_verilog $out/../final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
set coverage [check_timing_setup $out/setup.log]
write_closing_figures $out/../eco_timing.txt {slow fast} $clocks
set report [open $out/../eco_timing.txt a]
dict for {port entry} $chains {
  puts $report [format "%-44s %9d" "scan chain $port, flops" [llength [lindex $entry 0]]]
}
puts $report [format "%-44s %9d" "spare flops in use, off the chains" [llength $off_chain]]
puts $report [format "%-44s %9d" "nets routed anew" [llength $rerouted]]
puts $report [format "%-44s %9d" "routing rule markers" $markers]
puts $report [format "%-44s %9d" "antenna violations" $antennas]
puts $report [format "%-44s %9d" "wiring faults" $opens]
puts $report [format "%-44s %9d" "rings of wire through a pin" $loops]
puts $report [format "%-44s %9d" "endpoints fed only by untimed inputs" [llength [dict get $coverage untimed]]]
close $report
show $out/../eco_timing.txt
log_begin $out/reports.txt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}
report_design_area
report_cell_usage
log_end

if {[llength $faults]} {
  puts [join [lrange $faults 0 39] \n]
  error "[llength $faults] faults in the patched top"
}
