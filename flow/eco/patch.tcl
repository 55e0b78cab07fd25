source [file join [file dirname [info script]] setup.tcl]

read_top_views 0
read_db $::env(DB)
source $::env(PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set touched {}
set removed [dict create]
set faults {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the routed database"
  }
  return $inst
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    lappend touched [$net getName]
  }
}

# A leaf's signal on its own net and on the nets behind the plain buffers and
# inverters that repair and the flow put on it, held cells aside, each net
# with the count of inverters before it. A net behind an even count carries
# the signal itself.
proc copies_of {net} {
  set found [dict create [$net getName] [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach load [signal_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_\d+$} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set child [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
      if {$child ne "NULL" && ![dict exists $found [$child getName]] && ![$child isDoNotTouch]} {
        set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
        dict set found [$child getName] [list $child $next]
        lappend queue [list $child $next]
      }
    }
  }
  return [dict values $found]
}

# CHAINS AS RELEASED
set chains [trace_chains $chain_ports]
set chain_clocks [dict create]
dict for {port entry} $chains {
  dict set chain_clocks $port [clock_port_of [[lindex $entry 0 0] findITerm CLK]]
}

# RENAMED REGISTERS
foreach pair $plan_renamed {
  lassign $pair before after
  [find_inst $before] rename $after
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isSequential] || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]}]
}

# A register's output net, or a new one with the prefix.
proc register_output {inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] eco_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_q]
  }
  return [$pin getNet]
}

# DEAD GATES
# From the nets that lost a load, each gate whose outputs drive nothing goes,
# and the nets in front of it are looked at in turn. Blocks, registers, held
# cells such as the port buffers and the trees stay, and so do the gates of
# the kept nets, which the new cones take. A net left with only diodes loses
# them, and a net left with nothing goes.
proc sweep {nets kept} {
  global removed
  set block [ord::get_db_block]
  set queue [lmap net $nets {$net getName}]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0 || [dict exists $kept $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set dead 1
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal] && ([load_count [$pin getNet]] > 0 || [dict exists $kept [[$pin getNet] getName]])} {
          set dead 0
        } elseif {[$pin isInputSignal]} {
          lappend inputs [[$pin getNet] getName]
        }
      }
      if {!$dead} {
        continue
      }
      dict set removed [$inst getName] [$master getName]
      # A clock gate's enable reads the reset tree, whose nets are held.
      foreach pin [$inst getITerms] {
        disconnect_pin $pin
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        touch [$block findNet $input]
        lappend queue $input
      }
    }
    if {[net_driver $net] eq "NULL" && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set removed [$inst getName] [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
}

# REMOVED REGISTERS
# The chain goes round each, and its data pin's cone is swept.
set swept {}
foreach name $plan_removed_registers {
  set inst [find_inst $name]
  set chains [trace_chains $chain_ports]
  dict for {port entry} $chains {
    lassign $entry flops pins
    set index [lsearch -exact $flops $inst]
    if {$index < 0} {
      continue
    }
    set into [[$inst findITerm SCD] getNet]
    set next [lindex $pins [expr {$index + 1}]]
    touch [$next getNet]
    disconnect_pin $next
    connect_pin $next $into
    touch $into
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
      lappend swept [$iterm getNet]
    }
  }
  dict set removed $name [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}

# CHANGED ENDPOINTS
# The pin leaves its old cone. A register's data pin and a block's input take
# the new cone below, and an output port's buffer takes it at its input. A
# block input keeps the diode that stands beside it.
proc endpoint_pin {kind name pin} {
  switch -- $kind {
    register {
      set iterm [[find_inst $name] findITerm $pin]
    }
    port {
      set iterm [[port_buffer $name] findITerm A]
    }
    block {
      lassign [split $name /] inst pin
      set iterm [[find_inst $inst] findITerm $pin]
    }
    default {
      error "unknown endpoint kind $kind"
    }
  }
  if {$iterm eq "NULL"} {
    error "no pin $pin on the endpoint $name"
  }
  return $iterm
}

set endpoint_diodes [dict create]
foreach entry $plan_ends {
  lassign $entry kind name pin source
  if {[lsearch -exact -index 0 $plan_new_registers $name] >= 0} {
    continue
  }
  set iterm [endpoint_pin $kind $name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "the endpoint $name/$pin is open in the routed database"
  }
  if {$kind eq "block"} {
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[string match partition_diode_* [$inst getName]] &&
          [distance [instance_center $inst] [center_of_iterm $iterm]] < 10.0} {
        dict lappend endpoint_diodes $name $other
      }
    }
  }
  touch $net
  disconnect_pin $iterm
  lappend swept $net
}

# DEAD GATES OUT
# The routed nets that the new cones take stay, with their gates, and so does
# every copy of the signals of the leaves that the cones read, from which the
# joining below chooses. The other gates that lost all their loads go, and
# the removed cells must be those that the plan foresaw.
set kept [dict create]
foreach entry [concat $plan_cells [lmap end $plan_ends {list {} {} [list D [lindex $end 3]]}]] {
  foreach {pin source} [lindex $entry 2] {
    lassign $source kind name pin
    set net NULL
    switch -- $kind {
      routed {
        dict set kept $name 1
      }
      port {
        set net [input_net $name]
      }
      register {
        set inst [$block findInst $name]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
      }
      block {
        set net [[[find_inst $name] findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL"} {
      foreach copy [copies_of $net] {
        dict set kept [[lindex $copy 0] getName] 1
      }
    }
  }
}
sweep $swept $kept
set swept_cells [lsort [lmap name [dict keys $removed] {expr {$name in $plan_removed_registers ? [continue] : $name}}]]
foreach name [lsort $plan_gone] {
  if {$name ni $swept_cells} {
    lappend faults "$name was to go by the plan but stays"
  }
}
foreach name $swept_cells {
  if {$name ni $plan_gone} {
    lappend faults "$name went, which the plan did not foresee"
  }
}

# NEW REGISTERS
# Scan flops of the master that the scan swap gives, but in the TAP, which
# keeps plain flops and stays out of the chains.
set new_registers {}
foreach entry $plan_new_registers {
  lassign $entry name master clock peers
  set plain [$db findMaster $master]
  set scan [$db findMaster [regsub {^sg13g2_} $master sg13g2_s]]
  if {$plain eq "NULL" || $scan eq "NULL"} {
    error "$name: no master $master or no scan twin of it"
  }
  set inst [odb::dbInst_create $block [expr {[string match u_tap.* $name] ? $plain : $scan}] $name]
  if {$inst eq "NULL"} {
    error "cannot create the register $name"
  }
  lappend new_registers $inst
  lappend added $name
}

# NEW CONES
# Gates and nets by the plan. Pins on leaves are joined after the gates have
# their places.
set eco_nets [dict create]
set leaf_pins {}
proc eco_net {name} {
  global eco_nets
  if {![dict exists $eco_nets $name]} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "the net $name is in the routed database already"
    }
    dict set eco_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $eco_nets $name]
}

foreach entry $plan_cells {
  lassign $entry name master pins
  if {[$block findInst $name] ne "NULL"} {
    error "the cell $name is in the routed database already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  lappend added $name
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    if {[lindex $source 0] eq "net"} {
      $iterm connect [eco_net [lindex $source 1]]
    } else {
      lappend leaf_pins [list $iterm $source]
    }
  }
}

set end_pins {}
foreach entry $plan_ends {
  lassign $entry kind name pin source
  set iterm [endpoint_pin $kind $name $pin]
  if {[lindex $source 0] eq "net"} {
    connect_pin $iterm [eco_net [lindex $source 1]]
    touch [$iterm getNet]
  } else {
    lappend leaf_pins [list $iterm $source]
  }
  lappend end_pins $iterm
}

# LEAVES
# A register's output, a port's buffer, a block's pin or a routed net that
# the plan takes, and where its driver stands. A port that had no load gets a
# buffer of its own.
proc leaf_driver {source} {
  lassign $source kind name pin
  switch -- $kind {
    register {
      set inst [find_inst $name]
      return [list [register_output $inst] [instance_center $inst]]
    }
    port {
      set net [port_net $name]
      if {![llength [signal_loads $net]]} {
        global added
        set base [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] ${base}_port]
        set output [odb::dbNet_create [ord::get_db_block] ${base}_port_net]
        connect_pin [$buffer findITerm A] $net
        [$buffer findITerm X] connect $output
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend added ${base}_port
        touch $net
      }
      set net [input_net $name]
      return [list $net [instance_center [[net_driver $net] getInst]]]
    }
    block {
      set iterm [[find_inst $name] findITerm $pin]
      return [list [$iterm getNet] [center_of_iterm $iterm]]
    }
    routed {
      set net [find_net $name]
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "the routed net $name has no driver"
      }
      return [list $net [center_of_iterm $driver]]
    }
  }
  error "unknown leaf kind $kind"
}

# A place over a block moves to the nearest point beside it, in the core and
# over no other block and inside the die's outline, where the legalizer finds
# the rows.
set block_boxes [lmap inst [block_instances] {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
set core_box [$block getCoreArea]
set core_box [list [um [$core_box xMin]] [um [$core_box yMin]] [um [$core_box xMax]] [um [$core_box yMax]]]
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend die_points {*}[lmap value $point {um $value}]
}
proc over_blocks {x y} {
  global block_boxes
  foreach box $block_boxes {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return $box
    }
  }
  return {}
}

proc outside_blocks {place} {
  global core_box die_points
  lassign $place x y
  set box [over_blocks $x $y]
  if {$box eq ""} {
    return $place
  }
  lassign $box lx ly ux uy
  lassign $core_box cx1 cy1 cx2 cy2
  set margin 5.0
  set best {}
  foreach point [list [list [expr {$lx - $margin}] $y] [list [expr {$ux + $margin}] $y] \
                      [list $x [expr {$ly - $margin}]] [list $x [expr {$uy + $margin}]]] {
    lassign $point px py
    if {$px < $cx1 || $px > $cx2 || $py < $cy1 || $py > $cy2 || [over_blocks $px $py] ne "" ||
        ![inside_polygon $px $py $die_points]} {
      continue
    }
    set far [distance $place $point]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $point]
    }
  }
  return [expr {$best eq "" ? $place : [lindex $best 1]}]
}

# PLACES OF THE NEW CELLS
# Each new gate stands at the mean place of the endpoints that it feeds, so
# that a cone gathers in front of its registers and only the wires from its
# leaves run far. Spread along the way from the leaves to the endpoint, a
# chain of small gates took a long wire at each stage. A new register stands
# at the mean place of the endpoints that its output feeds, and where it
# feeds only new registers, at theirs.
set nodes [dict create]
foreach name $added {
  dict set nodes $name {}
}
set leaves [dict create]
foreach entry $leaf_pins {
  lassign $entry iterm source
  set key [join $source /]
  if {![dict exists $leaves $key]} {
    dict set leaves $key [leaf_driver $source]
  }
}

set feeds [dict create]
foreach iterm $end_pins {
  set owner [[$iterm getInst] getName]
  set queue [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $nodes [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    dict lappend feeds [$inst getName] $owner
    if {[$inst getName] ni [lmap register $new_registers {$register getName}]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
}
foreach entry $leaf_pins {
  lassign $entry iterm source
  if {[lindex $source 0] eq "register" && [dict exists $nodes [lindex $source 1]]} {
    foreach owner [expr {[dict exists $feeds [[$iterm getInst] getName]] ? [dict get $feeds [[$iterm getInst] getName]] : [[$iterm getInst] getName]}] {
      dict lappend feeds [lindex $source 1] $owner
    }
  }
}

proc mean_place {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# A new register that feeds nothing in place starts at the mean place of the
# leaves of the whole change.
set anchors [lmap iterm $end_pins {expr {[dict exists $nodes [[$iterm getInst] getName]] ? [continue] : [instance_center [$iterm getInst]]}}]
set anchors [concat $anchors [lmap {key value} $leaves {lindex $value 1}]]
if {![llength $anchors]} {
  error "the new cells meet no cell in place"
}
set places [dict create]
foreach inst $new_registers {
  dict set places [$inst getName] [mean_place $anchors]
}
proc owner_place {owner} {
  global nodes places
  if {[dict exists $nodes $owner]} {
    return [dict get $places $owner]
  }
  return [instance_center [[ord::get_db_block] findInst $owner]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_registers {
    set name [$inst getName]
    if {[dict exists $feeds $name]} {
      dict set places $name [mean_place [lmap owner [lsort -unique [dict get $feeds $name]] {owner_place $owner}]]
    }
  }
}
dict for {name owners} $feeds {
  if {![dict exists $places $name]} {
    dict set places $name [mean_place [lmap owner [lsort -unique $owners] {owner_place $owner}]]
  }
}
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign [outside_blocks $place] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $nodes] {
  if {![dict exists $places $name] && [[$block findInst $name] getPlacementStatus] ne "PLACED"} {
    error "the new cell $name feeds no endpoint"
  }
}

# JOINING THE LEAVES
# The new pin takes the copy of its leaf's signal whose driver stands nearest
# and that has room under the fan-out limit. Where none has room, a new buffer
# beside the new pin takes it, with the nearest old load, so that the net
# keeps its count.
set fanout_buffers 0
proc attach {iterm net} {
  global fanout_limit fanout_buffers added
  set here [center_of_iterm $iterm]
  set best {}
  set nearest {}
  foreach entry [copies_of $net] {
    lassign $entry copy parity
    if {$parity} {
      continue
    }
    set driver [net_driver $copy]
    set far [expr {$driver eq "NULL" ? 0.0 : [distance $here [center_of_iterm $driver]]}]
    if {$nearest eq "" || $far < [lindex $nearest 0]} {
      set nearest [list $far $copy]
    }
    if {[load_count $copy] < $fanout_limit && ($best eq "" || $far < [lindex $best 0])} {
      set best [list $far $copy]
    }
  }
  if {$best ne ""} {
    connect_pin $iterm [lindex $best 1]
    touch [lindex $best 1]
    return
  }
  set net [lindex $nearest 1]
  set name eco_fanout_$fanout_buffers
  incr fanout_buffers
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set child [odb::dbNet_create [ord::get_db_block] ${name}_net]
  lassign $here x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend added $name
  set moved {}
  foreach load [signal_loads $net] {
    if {[[[$load getInst] getMaster] isBlock] || [[$load getInst] isDoNotTouch]} {
      continue
    }
    set far [distance $here [center_of_iterm $load]]
    if {$moved eq "" || $far < [lindex $moved 0]} {
      set moved [list $far $load]
    }
  }
  connect_pin [$buffer findITerm A] $net
  [$buffer findITerm X] connect $child
  if {$moved ne ""} {
    set load [lindex $moved 1]
    disconnect_pin $load
    $load connect $child
  }
  $iterm connect $child
  touch $net
  touch $child
}

foreach entry $leaf_pins {
  lassign $entry iterm source
  attach $iterm [lindex [dict get $leaves [join $source /]] 0]
}

# The diodes of a changed block input follow it. A gate that a block's output
# drives gets a diode beside its pin, as the routed top has.
dict for {name diodes} $endpoint_diodes {
  lassign [split $name /] inst pin
  set net [[[find_inst $inst] findITerm $pin] getNet]
  foreach iterm $diodes {
    disconnect_pin $iterm
    connect_pin $iterm $net
  }
}
set new_diodes 0
foreach entry $leaf_pins {
  lassign $entry iterm source
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set name eco_partition_diode_$new_diodes
  incr new_diodes
  set inst [odb::dbInst_create $block [$db findMaster $diode] $name]
  connect_pin [$inst findITerm A] [$iterm getNet]
  lassign [center_of_iterm $iterm] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend added $name
}

# COPIES LEFT UNUSED
# The copies of a leaf's signal that no new pin took and that feed nothing go
# now, with the inverters in front of them, apart from the plan's count.
set before [dict size $removed]
set unused [lmap name [dict keys $kept] {expr {[$block findNet $name] eq "NULL" ? [continue] : [$block findNet $name]}}]
sweep $unused [dict create]
set unused_copies [expr {[dict size $removed] - $before}]

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# The clock comes from the nearest leaf of its tree with room for a sink, the
# reset from the nearest register with the same reset whose net has room, and
# scan enable from the nearest scan flop whose net has room.
proc nearest_with_room {place candidates} {
  global fanout_limit
  set best {}
  foreach entry $candidates {
    lassign $entry net point
    if {[load_count $net] >= $fanout_limit} {
      continue
    }
    set far [distance $place $point]
    if {$best eq "" || $far < [lindex $best 0]} {
      set best [list $far $net]
    }
  }
  return $best
}

set clock_reach 100.0
set clock_twins 0
set register_report {}
# Spare flops hold scan enable on their tie cells and give none.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst getName] ni $added && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach entry $plan_new_registers inst $new_registers {
  lassign $entry name master clock peers
  set place [instance_center $inst]
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "$name: no clock port $clock"
  }
  # Leaves that clock a block, whose buffers set the block's clock arrival,
  # take no register, nor do the leaves behind a clock gate.
  set leaves {}
  foreach net [clock_nets [$port getNet]] {
    if {[gated_net $net]} {
      continue
    }
    set sinks [sinks_of $net]
    set blocks [lmap sink $sinks {expr {[[[$sink getInst] getMaster] isBlock] ? $sink : [continue]}}]
    if {[llength $sinks] && ![llength $blocks]} {
      set xs [lmap sink $sinks {lindex [center_of_iterm $sink] 0}]
      set ys [lmap sink $sinks {lindex [center_of_iterm $sink] 1}]
      lappend leaves [list $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
  }
  set best [nearest_with_room $place $leaves]
  set nearest {}
  foreach leaf $leaves {
    set far [distance $place [lindex $leaf 1]]
    if {$nearest eq "" || $far < [lindex $nearest 0]} {
      set nearest [list $far [lindex $leaf 0]]
    }
  }
  if {$nearest eq ""} {
    error "$name: the $clock tree has no leaf for registers"
  }
  # Where the leaves with room lie far off, the nearest leaf's buffer gets a
  # twin on the same parent net beside the register.
  if {$best eq "" || [lindex $best 0] > [lindex $nearest 0] + $clock_reach} {
    set leaf_buffer [[net_driver [lindex $nearest 1]] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    if {[load_count $parent] < $fanout_limit} {
      set twin [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_$clock_twins]
      set leaf [odb::dbNet_create $block eco_clock_${clock_twins}_net]
      connect_pin [$twin findITerm A] $parent
      [$twin findITerm X] connect $leaf
      lassign $place x y
      $twin setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $twin setPlacementStatus PLACED
      lappend added eco_clock_$clock_twins
      incr clock_twins
      touch $parent
      set best [list [distance $place [instance_center $leaf_buffer]] $leaf]
    }
  }
  if {$best eq ""} {
    error "$name: no leaf of the $clock tree has room for a sink"
  }
  connect_pin [$inst findITerm CLK] [lindex $best 1]
  touch [lindex $best 1]
  set line [format "%s: clock from %s at %.0f um" $name [[lindex $best 1] getName] [lindex $best 0]]

  # The register then moves among the leaf's sinks. A branch of 200 um to it
  # made the leaf and the register 78 ps later than the base's latest
  # register, and the tree is frozen.
  set sinks [lmap sink [sinks_of [lindex $best 1]] {expr {[$sink getInst] eq $inst ? [continue] : [center_of_iterm $sink]}}]
  if {[llength $sinks]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set place [list $x $y]
    append line [format ", placed among its sinks at %.0f, %.0f um" $x $y]
  }

  if {[$inst findITerm RESET_B] ne "NULL"} {
    set candidates {}
    foreach peer $peers {
      set other [$block findInst $peer]
      if {$other ne "NULL" && [[$other findITerm RESET_B] getNet] ne "NULL"} {
        lappend candidates [list [[$other findITerm RESET_B] getNet] [instance_center $other]]
      }
    }
    set best [nearest_with_room $place $candidates]
    if {$best eq ""} {
      error "$name: no register with its reset has a reset net with room"
    }
    connect_pin [$inst findITerm RESET_B] [lindex $best 1]
    touch [lindex $best 1]
    append line [format ", reset from %s at %.0f um" [[lindex $best 1] getName] [lindex $best 0]]
  }

  if {[$inst findITerm SCE] ne "NULL"} {
    set candidates [lmap flop $scan_flops {list [[$flop findITerm SCE] getNet] [instance_center $flop]}]
    set best [nearest_with_room $place $candidates]
    if {$best eq ""} {
      error "$name: no scan enable net has room"
    }
    connect_pin [$inst findITerm SCE] [lindex $best 1]
    touch [lindex $best 1]
    append line [format ", scan enable from %s at %.0f um" [[lindex $best 1] getName] [lindex $best 0]]
  }
  lappend register_report $line
}

# STITCHING
# Each new scan flop joins a chain of its clock that stays within the limit,
# between the two links where it adds the least wire, or after the last flop.
set chain_report {}
set left_off {}
foreach inst $new_registers {
  set name [$inst getName]
  if {[$inst findITerm SCD] eq "NULL"} {
    lappend left_off "$name: a flop of the TAP, which keeps its plain master and stays out of the chains"
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  set chains [trace_chains $chain_ports]
  set place [instance_center $inst]
  set best {}
  dict for {port entry} $chains {
    lassign $entry flops pins
    if {[dict get $chain_clocks $port] ne $clock || [llength $flops] + 1 > $chain_limit} {
      continue
    }
    set previous [list [um [[[$block findBTerm scan_in\[$port\]] getBBox] xMin]] [um [[[$block findBTerm scan_in\[$port\]] getBBox] yMin]]]
    foreach pin $pins flop [concat $flops [list {}]] {
      set next [center_of_iterm $pin]
      set cost [expr {[distance $previous $place] + [distance $place $next] - [distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $port $pin [expr {[lsearch -exact $pins $pin]}]]
      }
      if {$flop ne ""} {
        set previous [instance_center $flop]
      }
    }
  }
  # A flop that no chain can take becomes its plain twin, outside the chains.
  if {$best eq ""} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set index [lsearch -exact $new_registers $inst]
    set plain [$db findMaster [regsub {^sg13g2_s} [[$inst getMaster] getName] sg13g2_]]
    foreach iterm [$inst getITerms] {
      disconnect_pin $iterm
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $plain $name]
    foreach {pin net} $nets {
      connect_pin [$inst findITerm $pin] $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lset new_registers $index $inst
    lappend left_off "$name: no chain on $clock has room for another flop, so it stays a plain flop"
    continue
  }
  lassign $best cost port pin index
  set into [$pin getNet]
  connect_pin [$inst findITerm SCD] $into
  disconnect_pin $pin
  connect_pin $pin [register_output $inst]
  touch $into
  touch [register_output $inst]
  lappend chain_report [format "%s: chain %d, place %d, %.0f um more wire" $name $port $index $cost]
}

# CHECKS
# Every planned cell and endpoint is joined as planned, every pin of a new
# register is joined, the chains stay within the limit and hold every scan
# flop once, and the counts meet the plan's.
foreach entry $plan_cells {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach {pin source} $pins {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      lappend faults "$name/$pin is open"
    }
  }
}
foreach entry $plan_ends {
  lassign $entry kind name pin
  if {[[endpoint_pin $kind $name $pin] getNet] eq "NULL"} {
    lappend faults "the endpoint $name/$pin is open"
  }
}
foreach inst $new_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend faults "the new register pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
set chains [trace_chains $chain_ports]
set chained [dict create]
dict for {port entry} $chains {
  lassign $entry flops pins
  if {[llength $flops] > $chain_limit} {
    lappend faults "chain $port has [llength $flops] flops"
  }
  foreach flop $flops {
    if {[dict exists $chained [$flop getName]]} {
      lappend faults "[$flop getName] is in two chains"
    }
    dict set chained [$flop getName] $port
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]] && ![string match spare_* [$inst getName]]} {
    lappend faults "the scan flop [$inst getName] is in no chain"
  }
}
set cone_cells [llength [lsearch -all -glob $added eco_*]]
set cone_cells [expr {$cone_cells - $fanout_buffers - $new_diodes - $clock_twins}]
if {$cone_cells != [dict get $plan_counts {new cone cells}]} {
  lappend faults "$cone_cells cone cells added, the plan has [dict get $plan_counts {new cone cells}]"
}
if {[llength $new_registers] != [dict get $plan_counts {new registers}]} {
  lappend faults "[llength $new_registers] registers added, the plan has [dict get $plan_counts {new registers}]"
}
connect_supplies
check_supplies

# REPORT
set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
write_names $out/added.txt $added
write_names $out/touched.txt $touched
set masters [dict create]
dict for {name master} $removed {
  dict incr masters $master
}
set report [open $out/patch.txt w]
puts $report [format "%-44s %6d" "renamed registers" [llength $plan_renamed]]
puts $report [format "%-44s %6d" "removed registers" [llength $plan_removed_registers]]
puts $report [format "%-44s %6d" "changed endpoints" [expr {[llength $plan_ends] - [llength $plan_new_registers]}]]
puts $report [format "%-44s %6d" "cone cells added" $cone_cells]
puts $report [format "%-44s %6d" "registers added" [llength $new_registers]]
puts $report [format "%-44s %6d" "buffers added at leaves over the fan-out" $fanout_buffers]
puts $report [format "%-44s %6d" "diodes added beside gates of block outputs" $new_diodes]
puts $report [format "%-44s %6d" "clock leaf buffers added" $clock_twins]
puts $report [format "%-44s %6d" "cells added in all" [llength $added]]
puts $report [format "%-44s %6d" "cells removed in all" [dict size $removed]]
puts $report [format "%-44s %6d" "  of them unused copies of leaf signals" $unused_copies]
dict for {master count} $masters {
  puts $report [format "  %-42s %6d" $master $count]
}
puts $report [format "%-44s %6d" "nets with changed pins" [llength $touched]]
puts $report "\nNEW REGISTERS"
foreach line [concat $register_report $chain_report] {
  puts $report "  $line"
}
puts $report "\nLEFT OFF THE CHAINS"
foreach line $left_off {
  puts $report "  $line"
}
dict for {port entry} $chains {
  puts $report [format "chain %d: %d flops on %s" $port [llength [lindex $entry 0]] [dict get $chain_clocks $port]]
}
puts $report "\nREMOVED CELLS"
dict for {name master} $removed {
  puts $report "  $name $master"
}
close $report
show $out/patch.txt

if {[llength $faults]} {
  puts [join [lrange $faults 0 39] \n]
  error "[llength $faults] faults in the patched netlist"
}
write_db $out/patch.odb
