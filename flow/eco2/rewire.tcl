source [file join [file dirname [info script]] setup.tcl]

read_top_views 0
read_db $::env(DB)
source $::env(PLAN)
set block [ord::get_db_block]
set before [cell_record]
set faults {}
set touched {}

# SPARES TAKEN
# Each must be free: every input but the clock on its own tie net and no load
# on its outputs.
foreach entry $plan_spares {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in the routed database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "the spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {![spare_is_free $inst]} {
    error "the spare $name is in use already"
  }
}

set ties [lmap entry $plan_spares {tie_net [$block findInst [lindex $entry 0]]}]

# NEW NETS
foreach name $plan_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "the net $name is in the routed database already"
  }
  odb::dbNet_create $block $name
}

# PINS MOVED
# Spare inputs leave their tie nets, spare outputs take new nets and the
# changed pins of the routed cells go to their new cones.
foreach entry $plan_connections {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
  }
  lappend touched $net_name
  disconnect_pin $iterm
  connect_pin $iterm $net
}
set touched [lsort -unique $touched]

# CHECKS
# No cell came or went, moved, turned or changed its master. The nets whose
# pins changed are those of the plan. Every one has one driver and at most
# the fan-out limit, and every new net a load. A routed net that lost its
# loads to the change stays with its driver, as does a tie cell. Every input
# of a spare taken is joined.
set after [cell_record]
foreach fault [compare_cell_records $before $after] {
  lappend faults $fault
}
foreach name $touched {
  if {$name ni $plan_rerouted} {
    lappend faults "$name changed, which the plan did not foresee"
  }
}
foreach name $plan_rerouted {
  if {$name ni $touched} {
    lappend faults "$name was to change by the plan but stays"
  }
}
foreach name $touched {
  set net [find_net $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  set inputs [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  if {$drivers + $inputs != 1} {
    lappend faults "$name has [expr {$drivers + $inputs}] drivers"
  }
  set loads [load_count $net]
  if {$loads == 0 && $name in $plan_new_nets} {
    lappend faults "the new net $name has no load"
  } elseif {$loads > $fanout_limit && $name ni $ties} {
    lappend faults "$name has $loads loads, over the limit of $fanout_limit"
  }
}
foreach entry $plan_spares {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 39] \n]
  error "[llength $faults] faults in the rewired database"
}

# REPORT
write_names $out/touched.txt $touched
write_cell_record $out/cells.txt $before
set report [open $out/rewire.txt w]
puts $report [format "%-44s %6d" "spares taken" [llength $plan_spares]]
puts $report [format "%-44s %6d" "new nets" [llength $plan_new_nets]]
puts $report [format "%-44s %6d" "pin connections of the plan" [llength $plan_connections]]
puts $report [format "%-44s %6d" "nets with changed pins" [llength $touched]]
puts $report [format "%-44s %6d" "cells added, removed, moved or resized" 0]
close $report
show $out/rewire.txt
write_db $out/rewire.odb
