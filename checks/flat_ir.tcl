source [file join [file dirname [info script]] .. flow setup.tcl]

set voltage $::env(VOLTAGE)

# LAYOUT
# The flat layout holds every cell and macro of the die and the supply wires
# of both levels. No Liberty is read, so each instance draws only the power of
# the load table, and resistances are the technology LEF's.
foreach file $lef_files {
  read_lef $file
}
read_def $::env(DEF)
connect_supplies
check_supplies
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# SUPPLY GRID
# Fed at the top's taps alone. A shape or an instance that the grid leaves
# floating stops the session.
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set floating {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/${net}_open.rpt} result] || $result == 0} {
    lappend floating $net
  }
}
if {[llength $floating]} {
  error "the grid of $floating has floating nodes, see $out"
}

# LOAD CASES
# Each table names every instance of the layout once. The grid is built once,
# and each analysis solves it again with the powers that stand.
foreach case $::env(CASES) {
  set table [open $::env(TABLES)/flat_$case.tsv]
  set count 0
  set total 0.0
  set named [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name power
    if {[$block findInst $name] eq "NULL"} {
      error "the load table of $case names $name, which the layout lacks"
    }
    if {[dict exists $named $name]} {
      error "the load table of $case names $name twice"
    }
    dict set named $name 1
    set_pdnsim_inst_power -inst $name -power $power
    incr count
    set total [expr {$total + $power}]
  }
  close $table
  if {$count != $instances} {
    set unpowered {}
    foreach inst [$block getInsts] {
      if {![dict exists $named [$inst getName]]} {
        lappend unpowered [$inst getName]
      }
    }
    puts [join [lrange $unpowered 0 19] \n]
    error "[llength $unpowered] of $instances instances have no power in $case"
  }

  puts "LOAD CASE $case"
  puts [format "%d instances draw %.3f mW" $count [expr {$total * 1e3}]]
  file mkdir $out/$case
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$case/${net}_voltage.csv -vsrc $::env(SOURCES)/$net.vsrc
  }
  set figures [open $out/$case/figures.txt w]
  puts $figures "instances $instances"
  puts $figures "powered $count"
  puts $figures [format "power_mw %.6f" [expr {$total * 1e3}]]
  close $figures
}
