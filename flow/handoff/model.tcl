source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

# One corner a session, so that every arc has that corner's delays. The
# parasitics are read again after the constraints, whose loads are timed
# right only then.
read_level [list $corner]
set ::clock_tree_built 1
read_level_constraints [constraints_without_drivers $::env(SDC) $out/constraints]
read_level_parasitics [list $corner]

set lib $::env(LIB)
log_begin $out/model.log
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
log_end
show $out/model.log
puts "wrote $lib"
