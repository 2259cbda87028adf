# CLEAR SITES PROBE
# Runs eco/blank_eco.tcl unchanged, but while the detailed placer puts the new cells, every M2
# wire of a net that the change leaves alone within 15 um of them is a hard placement blockage. A
# new cell then sits only where no kept M2 wire crosses it. Kept M2 wires across the new flops' own
# M2 shapes were the shorts of run 28, and the router moves such wires when it may.
source [file join [file dirname [file normalize [info script]]] .. flow trunk_frames.tcl]

proc clear_site_boxes {} {
  if {[info exists ::clear_boxes]} {
    return $::clear_boxes
  }
  set block [ord::get_db_block]
  set margin [expr {15 * [$block getDbUnitsPerMicron]}]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach name [dict keys $::is_new] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }

  set layer [[ord::get_db_tech] findLayer M2]
  set ::clear_boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} continue
    foreach box [wire_boxes $net $layer] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
      lappend ::clear_boxes $box
    }
  }
  utl::info FLW 974 "Clear sites: [llength $::clear_boxes] kept M2 shapes as placement blockages."
  return $::clear_boxes
}

# The boxes are taken once, from the nets that keep their pins at the first placement.
rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set blockages [lmap box [clear_site_boxes] {odb::dbBlockage_create $block {*}$box}]
  eco_detailed_placement {*}$args
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [file normalize [info script]]] blank_eco.tcl]
