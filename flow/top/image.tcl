source [file join [file dirname [info script]] .. views.tcl]

foreach file $lef_files {
  read_lef $file
}
read_lef $::env(PART_VIEWS)/irc_part.lef
read_def $::env(DEF)

# Cells, partitions and pins only. The supply straps cover half the die on
# TopMetal2 and would hide the cells.
proc draw {} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 2400}] $::env(IMAGE)
}
gui::show draw false
