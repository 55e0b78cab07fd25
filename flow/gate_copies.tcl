# CLOCK GATE COPIES
# A gate drives its bank through a tree of its own, which starts where the
# main tree reaches the gate. A gate of several hundred flops put its bank
# about 0.9 ns behind the ungated registers, and the whole tree was padded to
# match. Each bank is cut by place into clusters of at most 24 flops, halving
# along its longer side, and every cluster but the first gets a copy of the
# gate at its centre, on the same clock, enable and test enable.
proc sink_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc copy_clock_gates {gate_cluster} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set copies 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm [sink_place $iterm]]
      }
    }
    set clusters [split_sinks $sinks $gate_cluster]
    if {[llength $clusters] == 1} {
      continue
    }
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set copy $gate
        set net $output
      } else {
        set copy [odb::dbInst_create $block $gate_master ${name}_copy$index]
        # The top holds its scan enable tree; a copy joins it all the same.
        foreach pin {CLK GATE SCE} {
          set source [[$gate findITerm $pin] getNet]
          set held [$source isDoNotTouch]
          $source setDoNotTouch 0
          [$copy findITerm $pin] connect $source
          $source setDoNotTouch $held
        }
        set net [odb::dbNet_create $block [$output getName]_copy$index]
        [$copy findITerm GCLK] connect $net
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        lassign $sink iterm place
        if {$index} {
          $iterm disconnect
          $iterm connect $net
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
      }
      $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      incr index
    }
    incr index -1
    if {$index} {
      puts [format "%-44s %4d flops, %2d copies" $name [llength $sinks] $index]
    }
  }
  return $copies
}
