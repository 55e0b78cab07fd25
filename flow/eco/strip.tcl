source flow/views.tcl
foreach file $lef_files {
  read_lef $file
}
read_db $::env(DB)

# The ports go, their nets stay inside as wires. The routed top holds the nets
# of its ports, which are let go first.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pattern $::env(REMOVED) {
    if {[string match $pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 0
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "no port matches $::env(REMOVED)"
}
write_verilog $::env(NETLIST)
