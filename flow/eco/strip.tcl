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
# CLOCK GATE COPIES
# The flow copies a clock gate for every 24 of its flops, on the same clock,
# enable and test enable. Each copy's loads go back onto its gate and the copy
# goes, so that the check pairs one gate with the RTL's one.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_copy\d+$} [$inst getName] -> original] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate [$block findInst $original]
  if {$gate eq "NULL"} {
    error "[$inst getName] has no gate $original"
  }
  set target [[$gate findITerm GCLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr joined
}
puts "clock gate copies joined to their gates: $joined"
write_verilog $::env(NETLIST)
