# Words: top NAME netlist FILE work FOLDER sdc FILE boxes {..} resets {..} threads N -- sources
set split [lsearch -exact $argv --]
set settings [lrange $argv 0 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
foreach key {top netlist work sdc boxes resets threads} {
  if {$split < 0 || ![dict exists $settings $key]} {
    error "synth.tcl: $key is missing"
  }
  set $key [dict get $settings $key]
}
source flow/views.tcl
set macros [list $sram_1p $sram_2p]
file mkdir $work

# LIBRARIES, slow corner, cells first for the units
foreach file $slow_libs {
  read_liberty $file
}
foreach file $lef_files {
  read_lef $file
}

# CELLS KEPT OUT OF LOGIC
# Scan flops come in only by the swap after the floorplan, and clock gates only
# where the RTL instantiates one.
set_dont_use [list {*}$macros sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold]
set_dont_use -quiet sg13g2_IOPad*

# DESIGN
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
set_reset_inputs $resets
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_thread_count $threads
link_design $top

# The clock gates of the RTL stay even where their enable is constant. Each
# stands as u_gate in the clock gate wrapper.
foreach gate [get_cells -hierarchical -quiet *u_gate] {
  if {[get_property $gate ref_name] eq "sg13g2_slgcp_1"} {
    set_dont_touch $gate
  }
}

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $work/stages
write_netlist $netlist
write_hints $work/stages

# REPORTS
report_results > $work/results.txt
report_cell_usage > $work/cells.txt

set count [dict create logic 0 registers 0 clock_gates 0 buffers 0 ties 0 macros 0 boxes 0]
set area [dict create logic 0.0 buffers 0.0 ties 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set size [get_property $cell area]
  if {$master in $boxes} {
    dict incr count boxes
  } elseif {$master in $macros} {
    dict incr count macros
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr count ties
    dict set area ties [expr {[dict get $area ties] + $size}]
  } elseif {[get_property $cell is_buffer]} {
    dict incr count buffers
    dict set area buffers [expr {[dict get $area buffers] + $size}]
  } else {
    dict incr count logic
    dict set area logic [expr {[dict get $area logic] + $size}]
    if {[string match sg13g2_df* $master]} {
      dict incr count registers
    } elseif {$master eq "sg13g2_slgcp_1"} {
      dict incr count clock_gates
    }
  }
}
set report [open $work/../synth_cells.txt w]
puts $report [format "%-28s %8s %14s" "$top cells" count "area um2"]
foreach kind {logic buffers ties macros} {
  puts $report [format "%-28s %8d %14.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $report [format "%-28s %8d" "  of the logic, registers" [dict get $count registers]]
puts $report [format "%-28s %8d" "  of the logic, clock gates" [dict get $count clock_gates]]
if {[llength $boxes]} {
  puts $report [format "%-28s %8d" "black boxes ($boxes)" [dict get $count boxes]]
}
set cells [expr {[dict get $count logic] + [dict get $count buffers] + [dict get $count ties]}]
set cell_area [expr {[dict get $area logic] + [dict get $area buffers] + [dict get $area ties]}]
puts $report [format "%-28s %8d %14.1f" "standard cells" $cells $cell_area]
close $report
