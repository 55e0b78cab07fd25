# Each plain flop of the kit becomes its scan twin (an s in front of the name),
# with the same name and nets. Scan enable goes to the enable port, and scan
# data is tied low, eight pins to a tie cell, until the chains are stitched
# after global placement. Flops whose names match one of the patterns keep
# their plain master.
proc swap_scan_flops {enable_name keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_master [$db findMaster sg13g2_tielo]
  set loads_per_tie 8

  set port [$block findBTerm $enable_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$enable_name is missing or drives nothing"
  }
  set enable [$port getNet]

  # PLAIN FLOPS
  set flops {}
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(df\w+)$} $master -> kind]} {
      continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
      continue
    }
    set twin [$db findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
      error "$name is a $master, which has no scan twin"
    }
    lappend flops [list $name $twin]
  }
  set flops [lsort -index 0 $flops]

  # SWAP
  set count 0
  set ties 0
  set swapped [dict create]
  foreach entry $flops {
    lassign $entry name twin
    set inst [$block findInst $name]
    set plain [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name: [$twin getName] has no pin $pin"
      }
      $iterm connect $net
    }
    [$inst findITerm SCE] connect $enable
    if {$count % $loads_per_tie == 0} {
      set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
      set low [odb::dbNet_create $block scan_tie_low_$ties]
      [$tie findITerm L_LO] connect $low
      incr ties
    }
    [$inst findITerm SCD] connect $low
    dict incr swapped "$plain -> [$twin getName]"
    incr count
  }
  return [dict create swapped $swapped flops $count ties $ties kept $kept]
}
