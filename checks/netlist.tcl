source flow/views.tcl
set_thread_count $::env(THREADS)
foreach file [concat $lef_files $::env(BLOCK_LEF)] {
  read_lef $file
}
read_def $::env(DEF)

# Fill, decap and tap cells have models of their own and stay in.
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$::env(DEF) holds no instances"
}
write_verilog $::env(NETLIST)
puts "[llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
