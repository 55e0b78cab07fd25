source [file join [file dirname [info script]] setup.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY PINS AT THE TAPS
# The chip feeds the top at its taps alone, as the IR analysis does, so each
# supply pin is a square of its strap's width on a tap, within the strap. The
# rest of TopMetal2 is held as obstruction.
proc read_taps {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set taps {}
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
      error "$file lists no taps of $net"
    }
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      dict lappend taps $net [list $layer $x $y]
    }
  }
  return $taps
}

proc tap_box {net layer x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      set box [$wire getBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
        continue
      }
      set half [expr {min([$box dx], [$box dy]) / 2}]
      return [list [expr {max($px - $half, [$box xMin])}] [expr {max($py - $half, [$box yMin])}] \
        [expr {min($px + $half, [$box xMax])}] [expr {min($py + $half, [$box yMax])}]]
    }
  }
  error "the tap of $net at $x $y is on no $layer wire of $net"
}

set taps [read_taps $::env(TAPS)]
dict for {net points} $taps {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "the top has no $net pin"
  }
  set boxes {}
  foreach point $points {
    lassign $point layer x y
    lappend boxes $layer [tap_box $net $layer $x $y]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach {layer box} $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
  }
  puts "$net: [llength $points] pins at the taps"
}

# ABSTRACT
# Every layer in use is blocked over the die, as for the partition. The
# writer also blocks the notch, which belongs to the chip, so each routing
# layer's obstruction is written anew as the rectangles of the L, and the
# OVERLAP layer gives the chip the same outline.
set raw $out/written.lef
write_abstract_lef -bloat_occupied_layers $raw

proc die_rectangles {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set ys [lsort -integer -unique $ys]
  set count [llength $points]
  set slabs {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set y0 [lindex $ys $index]
    set y1 [lindex $ys [expr {$index + 1}]]
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    for {set corner 0} {$corner < $count} {incr corner} {
      lassign [lindex $points $corner] ax ay
      lassign [lindex $points [expr {($corner + 1) % $count}]] bx by
      if {$ax == $bx && ($ay > $middle) != ($by > $middle)} {
        lappend crossings $ax
      }
    }
    set crossings [lsort -integer $crossings]
    foreach {x0 x1} $crossings {
      lappend slabs [list $x0 $y0 $x1 $y1]
    }
  }
  # Slabs stacked with the same sides become one rectangle.
  set merged {}
  foreach slab $slabs {
    lassign $slab x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $merged]} {incr index} {
      lassign [lindex $merged $index] mx0 my0 mx1 my1
      if {$mx0 == $x0 && $mx1 == $x1 && $my1 == $y0} {
        lset merged $index [list $x0 $my0 $x1 $y1]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend merged $slab
    }
  }
  return $merged
}

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact [lrange $lines $start end] "  END"]
if {$start < 0 || $end < 0} {
  error "no obstructions in $raw"
}
set end [expr {$start + $end}]
set blocked {}
foreach line [lrange $lines $start $end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name] && [[$tech findLayer $name] getType] eq "ROUTING"} {
    lappend blocked $name
  }
}
set rectangles {}
foreach box [die_rectangles] {
  lappend rectangles [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {string trimright [string trimright [format %.3f [um $value]] 0] .}]]
}
set obstructions {"  OBS"}
foreach name [concat OVERLAP $blocked] {
  lappend obstructions "    LAYER $name ;" {*}$rectangles
}
lappend obstructions "  END"
set lef $::env(LEF)
write_lines $lef [concat [lrange $lines 0 [expr {$start - 1}]] $obstructions [lrange $lines [expr {$end + 1}] end]]
puts "wrote $lef: [llength [$block getBTerms]] pins, [llength $blocked] layers blocked over [llength $rectangles] rectangles"
