source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set views [file dirname $out]

# LEF ABSTRACT
# The partition keeps Metal1 to Metal5 over its whole outline. Its supply
# straps on TopMetal1 are its supply pins, so their special wiring is taken out
# of this session before the abstract is written. The layer then carries the
# pins alone, and the top's vias can land on them.
proc write_abstract {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      error "the partition has no $name pin"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set die [$block getDieArea]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $file
}

# The abstract has the die's size, every port as a pin, signal pins on Metal2
# to Metal5, VDD and VSS on TopMetal1 alone, and obstructions on exactly Metal1
# to Metal5, each over the whole outline.
proc check_abstract {file} {
  global design
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [format %.3f [um [$die dx]]]
  set height [format %.3f [um [$die dy]]]
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set faults {}
  set section none
  set pin {}
  set layer {}
  array set pin_layers {}
  array set pin_use {}
  set obstructions {}
  set size {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        if {[lindex $words 1] ne $design} {
          lappend faults "the abstract is of [lindex $words 1], not $design"
        }
      }
      SIZE {
        set size [list [format %.3f [lindex $words 1]] [format %.3f [lindex $words 3]]]
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
        set pin_layers($pin) {}
        set pin_use($pin) SIGNAL
      }
      USE {
        if {$section eq "pin"} {
          set pin_use($pin) [lindex $words 1]
        }
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "pin"} {
          lappend pin_layers($pin) $layer
        }
      }
      RECT {
        if {$section eq "obs"} {
          lappend obstructions $layer [lrange $words 1 4]
        }
      }
    }
  }

  if {$size ne [list $width $height]} {
    lappend faults "size $size differs from the die, $width x $height"
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists pin_layers($name)]} {
      lappend faults "port $name is missing"
      continue
    }
    set layers [lsort -unique $pin_layers($name)]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layers ne {TopMetal1} || $pin_use($name) ne [$bterm getSigType]} {
        lappend faults "supply pin $name is $pin_use($name) on $layers"
      }
    } elseif {[llength $layers] != 1 || $layers ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend faults "pin $name is on $layers"
    }
  }
  set blocked {}
  foreach {layer rect} $obstructions {
    lappend blocked $layer
    lassign $rect x1 y1 x2 y2
    if {$x1 > 0 || $y1 > 0 || $x2 < $width || $y2 < $height} {
      lappend faults "the obstruction $rect on $layer leaves part of the outline open"
    }
  }
  set blocked [lsort -unique $blocked]
  if {$blocked ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend faults "obstructions on $blocked, not on Metal1 to Metal5"
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] faults in the abstract $file"
  }
}

# TIMING VIEW
# The constraints are copied without their set_driving_cell lines, since the
# model would count the driving cell into every arc.
proc copy_constraints {sdc folder} {
  file mkdir $folder
  foreach source [glob [file join [file dirname $sdc] *.sdc]] {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set channel [open [file join $folder [file tail $source]] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
  }
  return [file join $folder [file tail $sdc]]
}

# Every port of the block is a pin of the model, and the model carries the
# supply voltage of its own corner's libraries.
proc check_model {file corner} {
  global design corner_suffix
  set channel [open $file]
  set text [read $channel]
  close $channel
  set faults {}
  if {![regexp "library \\(${design}_$corner\\)" $text]} {
    lappend faults "the library is not named ${design}_$corner"
  }
  regexp {_(\d+)p(\d+)V_} [dict get $corner_suffix $corner cells] -> units hundredths
  if {![regexp {nom_voltage : ([0-9.]+)} $text -> voltage] || abs($voltage - "$units.$hundredths") > 1e-6} {
    lappend faults "the model is not at the supply of the $corner corner"
  }
  set pins [regexp -all -inline {pin\("([^"]+)"\)} $text]
  set names {}
  foreach {match name} $pins {
    lappend names $name
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      lappend faults "port [$bterm getName] is missing"
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "[llength $faults] faults in the timing view $file"
  }
}

if {$view eq "abstract"} {
  read_db $::env(DB)
  set lef $views/$design.lef
  write_abstract $lef
  check_abstract $lef
  puts "wrote $lef"
} else {
  # The routed partition is timed on the parasitics that sign-off extracted
  # for this corner, with its clock tree propagated, so the models carry its
  # insertion delay. Written from the flow's own extraction, they read up to
  # 0.18 ns faster at the ports than the partition's sign-off timing.
  read_corner_libraries $view
  read_db $::env(DB)
  read_spef $::env(PART_SPEF)
  set ::clock_tree_built 1
  read_constraints [copy_constraints $::env(SDC) $out/constraints]
  set lib $views/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib
  check_model $lib $view
  puts "wrote $lib"

  # CLOCK INSERTION
  # The top's trees give each partition clock pin the partition's own
  # insertion, the mean of early and late arrival at its registers, SRAMs
  # aside, read here on the sign-off extraction. The placement estimate gave
  # 43 ps more than this in release 1.5, which put the top's registers late.
  if {$view eq "slow"} {
    set_propagated_clock [all_clocks]
    set values {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      }
    }
    if {![llength $values]} {
      error "clk reaches no register"
    }
    set insertion [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    set channel [open $views/clock_insertion.txt w]
    puts $channel $insertion
    close $channel
    puts "partition registers at $insertion ns behind clk, [llength $values] registers"
  }
}
