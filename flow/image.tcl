source [file join [file dirname [info script]] views.tcl]
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)

# The Metal1 rails and the macros' Metal4 stripes would hide the cells, so only
# the pin layers and the straps above are drawn.
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/Metal2" visible true
  gui::set_display_controls "Layers/Metal3" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1600}] $::env(IMAGE)
}
gui::show draw false
