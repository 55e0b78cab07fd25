# Words: top NAME netlist FILE work FOLDER sdc FILE boxes {..} resets {..} threads N cells {..} -- sources
set split [lsearch -exact $argv --]
set settings [lrange $argv 0 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
foreach key {top netlist work sdc boxes resets threads cells} {
  if {$split < 0 || ![dict exists $settings $key]} {
    error "synth_spares.tcl: $key is missing"
  }
  set $key [dict get $settings $key]
}
source flow/views.tcl
file mkdir $work

# LIBRARIES
foreach file $slow_libs {
  read_liberty $file
}
foreach file $lef_files {
  read_lef $file
}

# CELLS OF THE SPARE MIX ALONE
# The logic is mapped onto the given cells, with the plain reset flop for
# registers and the tie cells for constants. Every other cell of the kit is
# barred, so that each gate of a changed cone has a spare of its own master.
set allowed [concat $cells sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi]
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if {$name ni $allowed && $name ni $barred} {
    lappend barred $name
  }
}
foreach name $cells {
  if {![llength [get_lib_cells -quiet */$name]]} {
    error "synth_spares.tcl: no cell $name in the libraries"
  }
}
set_dont_use $barred

# DESIGN, as the top's synthesis reads it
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

read_sdc -read_dir /opt/signoff $sdc
synthesize
write_netlist $netlist
report_cell_usage > $work/cells.txt

# Any cell outside the mix, the flops, the ties and the boxes fails the run.
# The RTL's own clock gates stand in the base as they are, so they count as
# part of it.
set foreign {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "sg13g2_slgcp_1" && [string match *.u_gate [get_full_name $cell]]} {
    continue
  }
  if {$master ni $allowed && $master ni $boxes} {
    lappend foreign "[get_full_name $cell] $master"
  }
}
if {[llength $foreign]} {
  puts [join [lrange $foreign 0 19] \n]
  error "synth_spares.tcl: [llength $foreign] cells outside the spare mix"
}
