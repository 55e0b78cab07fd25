source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(DB)

set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster sg13g2_tielo]
set loads_per_tie 8                      ;# the fan-out limit

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan_en is missing or drives nothing"
}
set enable [$enable_port getNet]

# PLAIN FLOPS
# Every flip-flop of the kit in the netlist has a twin with scan data and scan
# enable pins, named with an s in front.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df\w+)$} $master -> kind]} {
    set twin [$db findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    lappend flops [list [$inst getName] $twin]
  }
}
set flops [lsort -index 0 $flops]

# SWAP
# The twin takes the name and the nets of the plain flop. Scan enable goes to
# scan_en, and scan data is tied low, eight pins to a tie cell, until the chains
# are stitched after global placement.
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
    set low [odb::dbNet_create $block scan_tie_$ties]
    [$tie findITerm L_LO] connect $low
    incr ties
  }
  [$inst findITerm SCD] connect $low
  dict incr swapped "$plain -> [$twin getName]"
  incr count
}

connect_supplies
check_supplies

# REPORT
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
set report [open $out/scan.txt w]
dict for {swap number} $swapped {
  puts $report [format "%-40s %6d" $swap $number]
}
puts $report [format "%-40s %6d" "scan flops" $count]
puts $report [format "%-40s %6d" "tie cells on scan data" $ties]
puts $report [format "%-40s %6d" "clock gates kept" $gates]
close $report
show $out/scan.txt

write_db $out/scan.odb
