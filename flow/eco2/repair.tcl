source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held.tcl]

check_run {placement routed route_violations clocked setup hold limits}
open_closing_session $::env(DB)
set block [ord::get_db_block]
# Sign-off extracts the slow corner with 1.12 times the rules' capacitance.
# Nets that ECO 2 lengthened read up to 1.064 ns of slew there against 1 ns
# while this repair read them under 1 ns, so it holds slews to 0.85 ns.
set_max_transition 0.85 [current_design]
set clocks {clk hclk tck}
set rerouted [read_names $::env(TOUCHED)]
set before [cell_record]
set setup_margin 0.05
set rounds 4
# A delay cell adds 0.55 to 0.75 ns at the slow corner. An end that misses hold
# takes one only with this much setup slack.
set delay_room 1.0
# A net's loads that lie farther than this from its driver go behind the
# repeater.
set near_driver 25.0

# TIMING ON EXTRACTED WIRES, BEFORE
extract_parasitics -for_timing
write_closing_figures $out/before.txt {slow fast} $clocks

# FAULTS
# Pins over the slew or load limit at either corner, ends that miss setup by
# the margin at the slow corner and ends that miss hold at the fast one. Only
# the nets that the ECO routed take repeaters, each net once: where its far
# part still fails, the repeater's own net takes the next. A delay cell goes
# in front of an end that misses hold where its setup slack leaves room.
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes {slow fast}}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc late_ends {margin} {
  return [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
}

proc early_ends {} {
  return [find_timing_paths -path_delay min -scenes fast -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1]
}

proc iterm_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# The stage of a late path whose net is one of the ECO's and whose driver's
# input to the next pin takes longest: there a repeater helps most.
proc slowest_stage {end names} {
  set points [get_property $end points]
  set best {}
  set last_input {}
  foreach point $points {
    set iterm [iterm_of [get_property $point pin]]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set arrival [get_property $point arrival]
    if {$last_input ne ""} {
      set net [$iterm getNet]
      set delay [expr {$arrival - $last_input}]
      if {$net ne "NULL" && [$net getName] in $names && ($best eq "" || $delay > [lindex $best 0])} {
        set best [list $delay $net]
      }
    }
    set last_input $arrival
  }
  return [lindex $best 1]
}

# SPARE REPEATERS
# A weak driver gets the free spare nearest it on the way to its far loads,
# to drive the long wire. A net that a repeater drives already is halved by
# the free spare nearest the middle of the way. Either spare's input leaves
# its tie net for the net and its output takes the moved loads on a new net.
# Returns the spare and the names of the nets whose pins changed.
proc place_of {iterm} {
  return [center_of_iterm $iterm]
}

proc wire_spare {master net loads anchor target halve} {
  global passed_over
  set best {}
  foreach inst [free_spares [list $master]] {
    if {[$inst getName] in $passed_over} {
      continue
    }
    set here [instance_center $inst]
    set way [expr {[distance $anchor $here] + [distance $here $target]}]
    set skew [expr {$halve ? abs([distance $anchor $here] - [distance $here $target]) : [distance $anchor $here]}]
    set cost [list [expr {$way + $skew}] [distance $anchor $here]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] - 1e-6 ||
        (abs([lindex $cost 0] - [lindex $best 0 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 0 1])} {
      set best [list $cost $inst]
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left for [$net getName]"
  }
  set inst [lindex $best 1]
  set tie [tie_net $inst]
  set output [odb::dbNet_create [ord::get_db_block] eco2_[$inst getName]_x]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      disconnect_pin $iterm
      connect_pin $iterm $net
    } elseif {[$iterm isOutputSignal]} {
      connect_pin $iterm $output
    }
  }
  foreach load $loads {
    disconnect_pin $load
    connect_pin $load $output
  }
  return [list [$inst getName] [list [$net getName] [$output getName] $tie]]
}

proc buffer_net {net} {
  global near_driver
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driver to buffer"
  }
  set from [place_of $driver]
  set loads [signal_loads $net]
  set far [lmap load $loads {expr {[distance $from [place_of $load]] > $near_driver ? $load : [continue]}}]
  if {![llength $far]} {
    set far $loads
  }
  set target [list [expr {[tcl::mathop::+ {*}[lmap load $far {lindex [place_of $load] 0}]] / [llength $far]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $far {lindex [place_of $load] 1}]] / [llength $far]}]]
  set halve [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]
  return [wire_spare sg13g2_buf_4 $net $far $from $target $halve]
}

proc delay_pin {iterm} {
  set here [place_of $iterm]
  return [wire_spare sg13g2_dlygate4sd3_1 [$iterm getNet] [list $iterm] $here $here 0]
}

# ROUNDS
# Each round mends what it finds, routes the changed nets with the others
# held and times the extracted wires again.
set used {}
set log {}
set passed_over {}
set repeated [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  # What to mend is found before any edit, as an edit leaves the timing of
  # its nets without parasitics until they are routed and extracted again.
  set buffered [dict create]
  set delayed {}
  foreach pin [limit_pins] {
    set object [get_pins -quiet [escape $pin]]
    if {![llength $object]} {
      continue
    }
    set iterm [iterm_of $object]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $rerouted ||
        [dict exists $repeated [[$iterm getNet] getName]]} {
      continue
    }
    if {![dict exists $buffered [[$iterm getNet] getName]]} {
      dict set buffered [[$iterm getNet] getName] "its limits at $pin"
    }
  }
  foreach end [late_ends $setup_margin] {
    set net [slowest_stage $end $rerouted]
    if {$net ne "" && ![dict exists $buffered [$net getName]] && ![dict exists $repeated [$net getName]]} {
      dict set buffered [$net getName] [format "setup slack %.3f ns at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
  }
  foreach end [early_ends] {
    set iterm [iterm_of [get_property $end endpoint]]
    if {$iterm eq "NULL"} {
      continue
    }
    set name [get_full_name [get_property $end endpoint]]
    set late [find_timing_paths -path_delay max -scenes slow -to [get_property $end endpoint]]
    if {[llength $late] && [get_property [lindex $late 0] slack] < $delay_room} {
      lappend log [format "round %d: no delay cell at %s, whose setup slack is %.3f ns" $round $name [get_property [lindex $late 0] slack]]
      continue
    }
    lappend delayed [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format "hold slack %.3f ns at %s" [get_property $end slack] $name]]
  }

  if {![dict size $buffered] && ![llength $delayed]} {
    break
  }

  # A round that leaves the worst setup slack lower or more pins over a
  # limit is taken back, and the repair ends there.
  set score [list [worst_slack -max -scene slow] [llength [limit_pins]]]
  begin_trial

  # A round whose spares do not route clean with the other nets held on the
  # first two layer ranges is taken back and made again without the spares
  # that the markers name, or all of its spares where they name none, as a
  # spare's pin can lie too close to its neighbours' for the router. After
  # two such tries the round is routed by the plain incremental route.
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set plain [expr {$attempt == 3}]
    if {!$plain} {
      begin_trial
    }
    set changed {}
    set taken {}
    set lines {}
    dict for {name why} $buffered {
      lassign [buffer_net [find_net $name]] spare nets
      lappend taken $spare
      lappend changed {*}$nets
      lappend lines "round $round: $spare repeats $name for $why"
    }
    foreach entry $delayed {
      lassign $entry inst pin why
      lassign [delay_pin [[$block findInst $inst] findITerm $pin]] spare nets
      lappend taken $spare
      lappend changed {*}$nets
      lappend lines "round $round: $spare delays $inst/$pin for $why"
    }
    set changed [lsort -unique $changed]
    if {$plain} {
      lappend lines "round $round: plain incremental route, as no choice of spares routed clean with the other nets held"
      set routed [route_plain $changed $out]
      break
    }
    lassign [route_held $changed [lrange $::env(LAYERS) 0 1] $out] range routed released tries drc
    if {$range ne ""} {
      end_trial -keep
      break
    }
    end_trial -undo
    set channel [open $drc]
    set markers [read $channel]
    close $channel
    set failed [lmap spare $taken {expr {[string first eco2_${spare}_x $markers] >= 0 ? $spare : [continue]}}]
    if {![llength $failed]} {
      set failed $taken
    }
    lappend passed_over {*}$failed
    lappend log "round $round: [join $failed {, }] did not route clean with the other nets held"
  }
  extract_parasitics -for_timing
  set now [list [worst_slack -max -scene slow] [llength [limit_pins]]]
  if {[lindex $now 0] < [lindex $score 0] - 0.005 || [lindex $now 1] > [lindex $score 1]} {
    end_trial -undo
    extract_parasitics -for_timing
    lappend log [format "round %d: taken back, as it left %.3f ns and %d pins over a limit against %.3f ns and %d" \
      $round {*}$now {*}$score]
    break
  }
  end_trial -keep
  lappend used {*}$taken
  lappend log {*}$lines
  foreach name [dict keys $buffered] {
    dict set repeated $name 1
  }
  set rerouted [lsort -unique [concat $rerouted $routed]]
}

# CHECKS
set markers [check_markers $out/repair_drc.rpt]
lassign [wiring_faults] opens loops
set faults [compare_cell_records $before [cell_record]]
write_closing_figures $out/after.txt {slow fast} $clocks

# REPORT
write_names $out/rerouted.txt $rerouted
write_names $out/spares.txt $used
set report [open $out/repair.txt w]
puts $report [format "%-44s %6d" "spare repeaters and delay cells wired in" [llength $used]]
foreach line $log {
  puts $report "  $line"
}
puts $report [format "%-44s %6d" "nets routed anew in all" [llength $rerouted]]
puts $report [format "%-44s %6d" "routing rule markers" $markers]
puts $report [format "%-44s %6d" "wiring faults" $opens]
puts $report [format "%-44s %6d" "pins over a limit" [llength [limit_pins]]]
foreach pin [limit_pins] {
  puts $report "  $pin"
}
puts $report [format "%-44s %6d" "ends under the setup margin" [llength [late_ends $setup_margin]]]
puts $report [format "%-44s %6d" "ends that miss hold" [llength [early_ends]]]
close $report
show $out/repair.txt
show $out/after.txt
write_db $out/repair.odb
if {$markers > 0 || $opens > 0 || [llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "the repair left $markers markers, $opens wiring faults and [llength $faults] changed cells"
}
