source [file join [file dirname [info script]] .. views.tcl]

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(PART_VIEWS)/irc_part.lef
read_def $::env(DEF)

# Cells, partitions and pins only. The supply straps cover half the die on
# TopMetal2 and would hide the cells. A routed top is drawn with its signal
# layers instead, given in LAYERS, without the fill cells, the supplies and
# the partitions, whose obstructions on those layers would cover everything.
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  if {[info exists ::env(LAYERS)]} {
    foreach layer $::env(LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Macro" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 2400}] $::env(IMAGE)
}
gui::show draw false
