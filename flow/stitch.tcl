source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(DB)
read_constraints $::env(SDC)
read_wire_values
set_routing_layers -signal Metal1-Metal5

set block [ord::get_db_block]
set chain_count 16
set chain_limit 500

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or has no net"
  }
  return [$bterm getNet]
}

# SCAN FLOPS
# The first stage of a synchronizer may feed nothing but its second stage.
# Inside a chain its other load is a scan data pin, which scan_en held low
# turns off, but at the end of a chain it would drive scan_out.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    if {[$inst findITerm Q] eq "NULL"} {
      error "[$inst getName] has no Q output to shift from"
    }
    lappend flops [list [$inst getName] {*}[center $inst]]
    if {[regexp {sync[^.]*\.stage1\M} [$inst getName]]} {
      lappend first_stages [$inst getName]
    }
  }
}
set total [llength $flops]
if {$total == 0} {
  error "no scan flops found"
}
if {$total > $chain_count * $chain_limit} {
  error "$total scan flops do not fit $chain_count chains of $chain_limit"
}

# CHAIN PORTS
# Chains are matched to bands from south to north in the order of their ports
# along the west edge, which keeps the wires to the ports short.
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set y 0.0
  foreach name [list scan_in\[$k\] scan_out\[$k\]] {
    set box [[$block findBTerm $name] getBBox]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / 2}]
  }
  lappend ports [list $k $y]
}
set ports [lsort -real -index 1 $ports]

# ORDER BY PLACE
# The flops are cut into bands of equal count from south to north. A chain
# runs east along the lower half of its band and back west along the upper
# half, so that both of its ends lie near the west edge. Each half is walked in
# columns of about four flops, up and down in turn.
proc walk {members eastward} {
  if {![llength $members]} {
    return {}
  }
  set xs [lmap member $members { lindex $member 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  set span [expr {[tcl::mathfunc::max {*}$xs] - $low}]
  set width [expr {max(5.0, $span * 4.0 / [llength $members])}]
  set keyed {}
  foreach member $members {
    lassign $member name x y
    set column [expr {int(($x - $low) / $width)}]
    if {!$eastward} {
      set column [expr {int($span / $width) - $column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $name $column $along]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]
}

set by_height [lsort -real -index 2 $flops]
set chains {}
set start 0
for {set band 0} {$band < $chain_count} {incr band} {
  set size [expr {$total / $chain_count + ($band < $total % $chain_count)}]
  set members [lrange $by_height $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set order [concat [walk [lrange $members 0 [expr {$half - 1}]] 1] [walk [lrange $members $half end] 0]]
  while {[lindex $order end] in $first_stages} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend chains [list [lindex $ports $band 0] $order]
}

# STITCH
# Each flop shifts from the one before it. The first takes its chain's
# scan_in, and the buffer that drove scan_out with a constant takes the last
# flop's output instead, so the port keeps its buffer.
proc output_net {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_shift"]
    $pin connect $net
  }
  return [$pin getNet]
}

set chain_report {}
set wire 0.0
foreach entry $chains {
  lassign $entry k order
  set previous [port_net scan_in\[$k\]]
  set last_place {}
  foreach name $order {
    set inst [$block findInst $name]
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
    set here [center $inst]
    if {[llength $last_place]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_place 0]) + abs([lindex $here 1] - [lindex $last_place 1])}]
    }
    set last_place $here
  }
  set chain_end [port_net scan_out\[$k\]]
  set drivers [lmap iterm [$chain_end getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    error "scan_out\[$k\] is not driven by one buffer"
  }
  set buffer [[lindex $drivers 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  lappend chain_report [list $k [llength $order] [lindex $order 0] [lindex $order end]]
}

# CONSTANTS LEFT OVER
# The tie cells on scan data and the constant that drove the scan outputs now
# drive nothing. They are taken out, and so is every buffer, inverter and tie
# cell that is left without a load by that.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        return 0
      }
    }
  }
  return 1
}

set removed [dict create]
while 1 {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [$master getName]] && ![string match spare_* [$inst getName]] \
      && [unloaded $inst]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    break
  }
  foreach inst $found {
    dict incr removed [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# CHECKS
# Every scan flop is in exactly one chain, with its data pin on the flop
# before it or on its chain's input, and no scan data pin is left open.
set seen [dict create]
set faults {}
foreach entry $chains {
  lassign $entry k order
  if {[llength $order] > $chain_limit} {
    lappend faults "chain $k has [llength $order] flops"
  }
  if {[lindex $order end] in $first_stages} {
    lappend faults "chain $k ends on the synchronizer stage [lindex $order end]"
  }
  set expected [port_net scan_in\[$k\]]
  foreach name $order {
    if {[dict exists $seen $name]} {
      lappend faults "$name is in two chains"
    }
    dict set seen $name $k
    set inst [$block findInst $name]
    if {[[$inst findITerm SCD] getNet] ne $expected} {
      lappend faults "$name does not shift from the flop before it"
    }
    set expected [[$inst findITerm Q] getNet]
  }
}
if {[dict size $seen] != $total} {
  lappend faults "[expr {$total - [dict size $seen]}] scan flops are in no chain"
}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data ne "NULL" && ![[$inst getMaster] isBlock] && [$data getNet] eq "NULL"} {
    lappend faults "[$inst getName] has its scan data pin open"
  }
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "[llength $faults] faults in the scan chains"
}

# DESIGN RULES
# A flop whose output had eight loads has nine now.
estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies
check_placement -verbose
check_supplies

# REPORT
set report [open $out/stitch.txt w]
puts $report [format "%-36s %8d" "scan flops" $total]
puts $report [format "%-36s %8d" "chains" [llength $chains]]
puts $report [format "%-36s %8d" "synchronizer first stages" [llength $first_stages]]
puts $report [format "%-36s %8.0f um" "flop to flop, Manhattan" $wire]
dict for {master number} $removed {
  puts $report [format "%-36s %8d" "removed $master" $number]
}
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry k length first last
  puts $report [format "chain %-2d %4d flops, from %s to %s" $k $length $first $last]
}
close $report
show $out/stitch.txt

set listing [open $out/chains.txt w]
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry k order
  puts $listing "scan_in\[$k\]"
  foreach name $order {
    puts $listing "  $name"
  }
  puts $listing "scan_out\[$k\]"
}
close $listing

write_db $out/stitch.odb
