source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

# PLAN
# The south-west corner holds the sout_ pins two Metal2 tracks apart and a
# halo. The gap under the turned SRAM holds the xe_ pins two Metal3 tracks
# apart between a pin halo and a halo, and the gap above it is as wide.
set site 0.48
set row 3.78
set halo 10.0                            ;# macro sides without pins
set pin_halo 20.0                        ;# macro side with the pins
set channel [expr {2 * $halo}]           ;# between two macros on one edge
set corner [expr {[llength [get_ports sout_*]] * 2 * 0.48 + $halo}]
set gap [expr {$pin_halo + [llength [get_ports xe_*]] * 2 * 0.42 + $halo}]
set margin_x [expr {16 * $site}]
set margin_y [expr {2 * $row}]

# MACROS BY NAME
set block [ord::get_db_block]
foreach inst [block_instances] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $sram_1p && [regexp {^u_blk([0-2])\.} $name -> index]} {
    set macro(blk$index) $inst
  } elseif {$master eq $sram_2p && [regexp {^u_(red|black)\.} $name -> color]} {
    set macro($color) $inst
  } else {
    error "macro $name of $master has no place in the floorplan"
  }
}
foreach role {red black blk0 blk1 blk2} {
  if {![info exists macro($role)]} {
    error "no macro found for u_$role"
  }
}
set master_1p [$macro(blk0) getMaster]
set master_2p [$macro(red) getMaster]
set w1p [um [$master_1p getWidth]]
set h1p [um [$master_1p getHeight]]
set w2p [um [$master_2p getWidth]]
set h2p [um [$master_2p getHeight]]

# OUTLINE
# The core was sized to hold release 1.4's synthesized cells and macros at the
# planned utilization, grown where the macro plan needed more. The outline is
# held from release 1.5 on, since the top's floorplan and the die area goal
# count on it, and the utilization that the cells give is reported.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width 1729.92
set height 1440.18
set least_width [expr {$corner + 2 * $w1p + $channel}]
set least_height [expr {$h2p + $w1p + $h1p + 2 * $gap}]
if {$width < $least_width || $height < $least_height} {
  error "the core of $width x $height um cannot hold the macro plan"
}
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# TRACKS
# Metal1 to Metal5 on the cells' grid, 0.48 across and 0.42 up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO PLACEMENT
# The drop SRAMs stand at the east end of the north edge with their pins south,
# and two block SRAMs at the east end of the south edge, mirrored so that the
# pins face north. The third block SRAM stands on the east edge, turned so that
# its pins face west, centred between the others.
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$margin_x + $width}]
set y1 [expr {$margin_y + $height}]
proc down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
set north [down [expr {$y1 - $h2p}] $row $y0]
set place(black) [list [down [expr {$x1 - $w2p}] $site $x0] $north R0]
set place(red) [list [down [expr {$x1 - 2 * $w2p - $channel}] $site $x0] $north R0]
set place(blk1) [list [down [expr {$x1 - $w1p}] $site $x0] $y0 MX]
set place(blk0) [list [down [expr {$x1 - 2 * $w1p - $channel}] $site $x0] $y0 MX]
set free [expr {$north - ($y0 + $h1p) - $w1p}]
set turned_y [down [expr {$y0 + $h1p + $free / 2}] $row $y0]
set place(blk2) [list [down [expr {$x1 - $h1p}] $site $x0] $turned_y R270]
set facing [dict create red south black south blk0 north blk1 north blk2 west]
foreach role {red black blk0 blk1 blk2} {
  lassign $place($role) x y orient
  $macro($role) setOrient $orient
  $macro($role) setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $macro($role) setPlacementStatus FIRM
  if {[pin_side $macro($role)] ne [dict get $facing $role]} {
    error "the pins of u_$role face [pin_side $macro($role)], not [dict get $facing $role]"
  }
}
check_macros

# ROWS AND HALOS
# Rows stop one halo short of every macro, and the pin side keeps a wider strip
# free of cells for the pin escapes.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach role {red black blk0 blk1 blk2} {
  set box [$macro($role) getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  switch [pin_side $macro($role)] {
    south { create_blockage -region [list $lx [expr {$ly - $pin_halo}] $ux $ly] }
    north { create_blockage -region [list $lx $uy $ux [expr {$uy + $pin_halo}]] }
    west { create_blockage -region [list [expr {$lx - $pin_halo}] $ly $lx $uy] }
    east { create_blockage -region [list $ux $ly [expr {$ux + $pin_halo}] $uy] }
  }
}

# PINS
# Each port stands where release 1.4 placed it, by interface along the edges:
# stripe inputs north, outputs south, the west exchange, control and test on
# the west edge, the east exchange between the two east SRAMs. The top's
# floorplan and routes count on these places, so the table holds them, and
# every port must be in it.
set_routing_layers -signal Metal1-Metal5
set pin_table [open [file join [file dirname [info script]] irc_part_pins.txt]]
set placed {}
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "the pin table names $name, which is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $pin_table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] is not in the pin table"
  }
}

connect_supplies
check_supplies

# REPORT
set report [open $out/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f um" "core" $width $height]
puts $report [format "%-28s %10.3f" "utilization" [expr {($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "%-28s %10.2f um" "south-west corner, least" $corner]
puts $report [format "%-28s %10.2f um" "gaps at the turned SRAM, least" $gap]
foreach role {red black blk0 blk1 blk2} {
  set box [$macro($role) getBBox]
  puts $report [format "%-28s %10.2f %10.2f %10.2f %10.2f %s" "u_$role" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$macro($role) getOrient]]
}
close $report
show $out/floorplan.txt

write_db $out/floorplan.odb
write_def $out/floorplan.def
