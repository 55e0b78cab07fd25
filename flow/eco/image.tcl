source [file join [file dirname [info script]] .. views.tcl]

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(PART_VIEWS)/irc_part.lef
read_def $::env(DEF)

# The area of the cells that the ECO added, with every cell drawn and the
# added ones highlighted. Fill, supplies and signal wires stay hidden.
proc draw {} {
  set block [ord::get_db_block]
  set area {}
  foreach inst [$block getInsts] {
    if {![string match "eco*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq {}} {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
  if {$area eq {}} {
    puts "image: no cell of the ECO in the layout"
    exit 1
  }
  set margin [ord::microns_to_dbu 20]
  set microns {}
  foreach value $area sign {-1 -1 1 1} {
    lappend microns [ord::dbu_to_microns [expr {$value + $sign * $margin}]]
  }
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "eco*" -highlight 0
  gui::zoom_to {*}$microns
  set width [expr {[lindex $microns 2] - [lindex $microns 0]}]
  save_image -area $microns -resolution [expr {$width / 2400.0}] $::env(IMAGE)
}
gui::show draw false
