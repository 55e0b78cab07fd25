source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set link $::env(LINK)

# DESIGN
# The level as signed off, flat with the partitions' netlists, or the level's
# timing model alone inside a chip that wires each port straight to a pin.
if {$link eq "model"} {
  read_level_libraries [list $corner]
  read_liberty -corner $corner $::env(MODEL)
  set ports [netlist_ports $::env(NETLIST) $design]
  set names {}
  set lines {}
  foreach {direction range name} $ports {
    lappend names $name
    lappend lines "  $direction $range $name;"
  }
  set connections [lmap name $names {format ".%s(%s)" $name $name}]
  write_lines $out/chip.v [concat [list "module chip ([join $names {, }]);"] $lines \
    [list "  $design u_block ([join $connections {, }]);" "endmodule"]]
  read_verilog $out/chip.v
  link_design chip
} else {
  read_level [list $corner] [expr {$link eq "flat"}]
}

# CONSTRAINTS
# The level's constraints as the model was written from them, but for each
# port's budget, which counts from its clock at the port, since a model has no
# registers for a reference pin. The drivers are put on after the
# first figures. Inputs that a delay limit bounds without the clock's latency
# are noted, as a model's arcs count from its clock pin.
namespace eval ::views {
  variable drivers {}
  variable limited {}
}

proc ::views::without_reference {words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set words [lreplace $words $at [expr {$at + 1}]]
  }
  return $words
}

proc ::views::note_limit {words} {
  variable limited
  set at [lsearch -exact $words -from]
  if {$at < 0 || [lsearch -exact $words -ignore_clock_latency] < 0} {
    return
  }
  foreach object [lindex $words [expr {$at + 1}]] {
    if {![catch {get_property $object direction}]} {
      lappend limited [get_full_name $object]
    }
  }
}

foreach command {set_input_delay set_output_delay} {
  set target [namespace which $command]
  rename $target ::views::$command
  proc $target {args} "::views::$command {*}\[::views::without_reference \$args\]"
}
set target [namespace which set_driving_cell]
rename $target ::views::set_driving_cell
proc $target {args} {
  lappend ::views::drivers $args
}
set target [namespace which set_max_delay]
rename $target ::views::set_max_delay
proc $target {args} {
  ::views::note_limit $args
  ::views::set_max_delay {*}$args
}

set ::clock_tree_built 1
read_level_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {$link ne "model"} {
  read_level_parasitics [list $corner] [expr {$link eq "flat"}]
}

# FIGURES
# The worst setup and hold slack of the paths through each port that is no
# clock, first as the model was written, without drivers, then with them.
set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
proc port_slacks {} {
  global clocks
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    dict set found $name [list [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}
set plain [port_slacks]

# CLOCK ARRIVALS
# The earliest and latest arrival of each clock's rising edge at the clock
# pins of the registers, for the clock tree delays of the model.
set clock_lines {}
if {$link ne "model"} {
  foreach clock [all_clocks] {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set value [get_property $pin arrival_min_rise]
      if {$value ne "" && [string is double $value] && abs($value) < 1e20} {
        lappend early $value
      }
      set value [get_property $pin arrival_max_rise]
      if {$value ne "" && [string is double $value] && abs($value) < 1e20} {
        lappend late $value
      }
    }
    if {[llength $early] && [llength $late]} {
      lappend clock_lines "clock [get_full_name $clock] [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]"
    }
  }
}

# WITH DRIVERS
foreach words $::views::drivers {
  ::views::set_driving_cell {*}$words
}
set driven [port_slacks]

set lines [list "link $link" "corner $corner" "drivers [llength $::views::drivers]"]
dict for {name figures} $plain {
  lassign $figures direction setup hold
  lassign [dict get $driven $name] - driven_setup driven_hold
  lappend lines "port $name $direction $setup $hold $driven_setup $driven_hold"
}
foreach name [lsort -unique $::views::limited] {
  lappend lines "limit $name"
}
set lines [concat $lines $clock_lines]

write_lines $out/ports.txt $lines
puts "[dict size $plain] ports, [llength [lsort -unique $::views::limited]] under a delay limit, into $out/ports.txt"
