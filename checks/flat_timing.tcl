source [file join [file dirname [info script]] .. flow top setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set parts {u_part0 u_part1 u_part2 u_part3}

# NETLISTS
# The top's netlist names the partition as a module, which the partition's
# netlist defines, so every partition instance links to its full netlist.
read_corner_libraries $corner
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design irc_top

set part_cells {}
foreach name $parts {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell ref_name] ne $part || ![get_property $cell is_hierarchical]} {
    error "$name is not a linked instance of $part"
  }
  lappend part_cells [llength [get_cells $name/*]]
}
if {[llength [lsort -unique $part_cells]] != 1 || [lindex $part_cells 0] == 0} {
  error "the partition instances hold $part_cells cells"
}
set top_cells [llength [get_cells -filter "is_hierarchical == 0" *]]

# PARASITICS
# The partition's parasitics are read once under each instance.
set parasitics {}
if {$::env(PART_SPEF) ne ""} {
  foreach name $parts {
    read_spef -path $name $::env(PART_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  lappend parasitics $::env(PART_SPEF) $::env(TOP_SPEF)
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, taken
# here over the registers of the whole die. The loads that the constraints set
# on the top's outputs are timed right only once its parasitics are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $parasitics]} {
  read_spef $::env(TOP_SPEF)
}

# Drivers of loaded nets without parasitics, and drivers with loads that the
# parasitics leave unjoined. An input that drives nothing has no wire and
# counts for neither.
proc loads_of {name} {
  set object [get_ports -quiet [escape $name]]
  if {![llength $object]} {
    set object [get_pins -quiet [escape $name]]
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc count_unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation counts in: $text"
  }
  set missing 0
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne "" && [loads_of [string trim $line]] > 0} {
      incr missing
    }
  }
  return [list $missing $partial]
}

# FIGURES
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

set report [open $out/figures.txt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "cells [expr {$top_cells + [tcl::mathop::+ {*}$part_cells]}]"
puts $report "partition_cells [lindex $part_cells 0]"
puts $report "parasitics [expr {[llength $parasitics] ? [join $parasitics ,] : {none}}]"
if {[llength $parasitics]} {
  lassign [count_unannotated] missing partial
  puts $report "unannotated $missing"
  puts $report "partially_annotated $partial"
} else {
  puts $report "unannotated all"
}
puts $report "setup_wns [ns [sta::worst_slack_cmd max]]"
puts $report "setup_tns [ns [sta::total_negative_slack_cmd max]]"
puts $report "hold_wns [ns [sta::worst_slack_cmd min]]"
puts $report "hold_tns [ns [sta::total_negative_slack_cmd min]]"

# WORST PATHS
# The five worst endpoints of each check in one line each, and in full apart.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    set clock [get_property $path endpoint_clock]
    puts $report [format "path %s %.4f %s %s %s" $check [get_property $path slack] \
      [expr {$clock eq "" ? "-" : [get_property $clock full_name]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${check}_paths.txt
}
close $report
show $out/figures.txt
