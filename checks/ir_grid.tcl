source [file join [file dirname [info script]] .. flow top setup.tcl]

set level $::env(LEVEL)
set voltage $::env(VOLTAGE)

# LAYOUT
# No Liberty is read: every instance draws the power of the load table, and
# resistances are the technology LEF's.
foreach file $lef_files {
  read_lef $file
}
if {$level eq "top"} {
  read_lef $::env(PART_ABSTRACT)
}
read_def $::env(DEF)
connect_supplies
set block [ord::get_db_block]

# LOADS
set table [open $::env(LOADS)]
set count 0
set total 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name power
  if {[$block findInst $name] eq "NULL"} {
    error "the load table names $name, which the layout lacks"
  }
  set_pdnsim_inst_power -inst $name -power $power
  incr count
  set total [expr {$total + $power}]
}
close $table
puts [format "%d instances draw %.3f mW" $count [expr {$total * 1e3}]]

# SUPPLY GRID
# The partition is fed over its TopMetal1 supply pins, the top at its taps.
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources {}
  if {$::env(SOURCES) ne ""} {
    set sources [list -vsrc $::env(SOURCES)/$net.vsrc]
  }
  analyze_power_grid -net $net -enable_em -em_outfile $out/${net}_current.csv -voltage_file $out/${net}_voltage.csv {*}$sources
}

# SHAPES
# The special wires of each net, and each via with its cuts, for the current
# densities: a wire's width is its extent across the current, and a via's
# current shares its cuts.
proc via_cuts {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set cuts 0
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts]
}

foreach net {VDD VSS} {
  set shapes [open $out/${net}_shapes.txt w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {[$box isVia]} {
        puts $shapes "via [via_cuts $box] $rect"
      } else {
        puts $shapes "wire [[$box getTechLayer] getName] $rect"
      }
    }
  }
  close $shapes
}
