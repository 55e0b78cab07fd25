source [file join [file dirname [info script]] .. flow top setup.tcl]

set level $::env(LEVEL)
set least_share $::env(LEAST_ANNOTATED)

# LAYOUT
# Typical corner with the routed layout's parasitics, as in power_case.tcl
foreach file $lef_files {
  read_lef $file
}
if {$level eq "top"} {
  read_lef $::env(PART_ABSTRACT)
}
read_corner_libraries typ
read_def $::env(DEF)
read_spef $::env(SPEF)
read_constraints $::env(SDC)

# ACTIVITY OF ONE SCOPE
# The simulator's SAIF lists the nets of each module scope, and read_saif
# matches them against the pins of the scope's instance alone, so it would
# annotate only the ports of a flat netlist. Each net's density and duty are
# set here on every pin of the net instead.
proc read_activity {path} {
  set table [open $path]
  set nets [dict create]
  while {[gets $table line] >= 0} {
    lassign $line kind name density duty
    if {$kind eq "net"} {
      dict set nets $name [list $density $duty]
    }
  }
  close $table
  if {![dict size $nets]} {
    error "$path holds no net"
  }
  return $nets
}

proc annotate {nets} {
  set annotated 0
  set missing {}
  set signal_nets 0
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {![llength $pins]} {
      continue
    }
    incr signal_nets
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $nets $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $nets $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated
  }
  set ports 0
  foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $nets $name]} {
      lassign [dict get $nets $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr ports
    }
  }
  return [list $signal_nets $annotated $ports [lrange $missing 0 9]]
}

# WINDOWS
# Each entry is a name and its activity table. A scope whose nets are not
# nearly all in its table stops the session, as the power would then fall back
# to propagated guesses.
foreach {name path} $::env(TABLES) {
  lassign [annotate [read_activity $path]] signal_nets annotated ports missing
  set figures [open $out/${name}_figures.txt w]
  puts $figures "signal_nets $signal_nets"
  puts $figures "annotated_nets $annotated"
  puts $figures "annotated_ports $ports"
  close $figures
  if {$annotated < $least_share * $signal_nets} {
    error "$name: $annotated of $signal_nets nets have activity, first missing: $missing"
  }
  report_power -instances [get_cells *] -digits 9 > $out/${name}_instances.txt
  report_power -digits 6 > $out/${name}_total.txt
  puts "WINDOW $name: $annotated of $signal_nets nets, $ports input ports"
  show $out/${name}_total.txt
}
