source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(DB)
connect_supplies

# MACROS BY ORIENTATION
set upright {}
set turned {}
foreach inst [block_instances] {
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend turned [$inst getName]
  } else {
    lappend upright [$inst getName]
  }
}

# STRAP PLACES
# The TopMetal1 straps alternate VSS and VDD, VSS first at the offset. Only the
# short VDD! stripes next to the turned SRAM's pins feed its periphery, so the
# offset puts a VDD strap across the middle of that band. The array and VSS
# stripes span the macro and meet the other straps anyway.
set pitch 75.6
set core_x [um [[[ord::get_db_block] getCoreArea] xMin]]
set offset [expr {$pitch / 4}]
foreach name $turned {
  set low -1e9
  set high 1e9
  foreach geometry [[[[ord::get_db_block] findInst $name] findITerm VDD!] getGeometries] {
    set shape [lindex $geometry 1]
    set low [expr {max($low, [um [$shape xMin]])}]
    set high [expr {min($high, [um [$shape xMax]])}]
  }
  if {$high - $low < 2.2} {
    error "$name: its VDD! stripes share no band to take a strap"
  }
  set band [expr {($low + $high) / 2}]
  set offset [expr {fmod($band - $core_x - $pitch / 2 + 10 * $pitch, $pitch)}]
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails under the rows, joined by stacked vias to TopMetal1 straps,
# which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $pitch -offset [format %.2f $offset] -starts_with GROUND
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# UPRIGHT SRAMS
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5 straps at a
# 12 um pitch cross them, the short periphery stripes too, and reach the
# TopMetal1 straps above.
if {[llength $upright]} {
  define_pdn_grid -macro -name sram_upright -instances $upright -halo 2.0 -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
  add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

# TURNED SRAM
# Its Metal4 stripes run east to west, along Metal5, so the TopMetal1 straps
# that cross it drop onto them through stacked vias.
if {[llength $turned]} {
  define_pdn_grid -macro -name sram_turned -instances $turned -halo 2.0 -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}

pdngen

# CHECKS
set failed {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt} result] || $result == 0} {
    lappend failed $net
  }
}
if {[llength $failed]} {
  error "the power grid of $failed is not connected, see $out"
}
check_supplies

write_db $out/grid.odb
