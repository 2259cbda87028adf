# TRUNK FRAMES
# Sourced by eco.tcl. The detailed router spaces a new wire from a kept wire of a non-default rule
# by the width of the new wire alone: a check of run 19's final database with the rule on the trunk
# nets found no marker where sign-off, which reads those nets at the kit's spacing for their width,
# found two M5 spacings. While the ECO routes, each kept trunk shape wider than its layer's minimum
# and at least 1 um long is therefore framed along its two long sides by blockages of the layer's
# minimum width, each at the minimum spacing from the shape: a wire that keeps the minimum spacing
# from a frame keeps the kit's spacing for the trunk's width (0.072 um on M5) from the trunk.
# Existing shapes on that layer, of any net, the trunk's own and earlier frames included, that come
# nearer a frame than the minimum spacing are cut out of it, with twice that spacing along it, so
# that nothing already there stands against a frame or its ends. Frames that met the trunk's own
# vias and jogs made the router take up and reroute the trunk in run 20's ECO.
# Frames made on run 19's routed database before the ECO touch no shape of it in a check of the
# detailed router; laid on its final database they mark the two nets that sign-off failed there.

# Intervals of [lo, hi] left after taking out the cuts.
proc interval_minus {lo hi cuts} {
  set pieces [list [list $lo $hi]]
  foreach cut $cuts {
    lassign $cut cut_lo cut_hi
    set next {}
    foreach piece $pieces {
      lassign $piece piece_lo piece_hi
      if {$cut_hi <= $piece_lo || $cut_lo >= $piece_hi} {
        lappend next $piece
        continue
      }
      if {$cut_lo > $piece_lo} {
        lappend next [list $piece_lo $cut_lo]
      }
      if {$cut_hi < $piece_hi} {
        lappend next [list $cut_hi $piece_hi]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Boxes of a net's wire on a layer, vias whose top or bottom is that layer included.
proc wire_boxes {net layer} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} continue
      } elseif {[$shape getTechLayer] ne $layer} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Frames around the wide shapes of the trunk nets not named in keep (a dict of net names whose
# wires are taken out), as a list of blockages.
proc trunk_frames {keep} {
  set block [ord::get_db_block]
  set sides {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"
        || [dict exists $keep [$net getName]]} continue
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] eq "NULL"} continue
      set width [$layer getWidth]
      foreach box [wire_boxes $net $layer] {
        lassign $box x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) <= $width || max($x1 - $x0, $y1 - $y0) < [$block getDbUnitsPerMicron]
            || [$layer getSpacing] <= 0} continue
        set wide [expr {min($x1 - $x0, $y1 - $y0)}]
        set gap [expr {[$layer getSpacing $wide] - [$layer getSpacing]}]
        if {$gap <= 0} continue
        # Side: layer, axis of its length (x or y), its span across and along, and the framed shape.
        if {$y1 - $y0 >= $x1 - $x0} {
          lappend sides [list $layer y [expr {$x0 - $gap}] [expr {$x0 - $gap + $width}] [expr {$y0 - $gap}] [expr {$y1 + $gap}] $box]
          lappend sides [list $layer y [expr {$x1 + $gap - $width}] [expr {$x1 + $gap}] [expr {$y0 - $gap}] [expr {$y1 + $gap}] $box]
        } else {
          lappend sides [list $layer x [expr {$y0 - $gap}] [expr {$y0 - $gap + $width}] [expr {$x0 - $gap}] [expr {$x1 + $gap}] $box]
          lappend sides [list $layer x [expr {$y1 + $gap - $width}] [expr {$y1 + $gap}] [expr {$x0 - $gap}] [expr {$x1 + $gap}] $box]
        }
      }
    }
  }
  if {![llength $sides]} {
    return {}
  }
  # Existing shapes on the framed layers, to be cut out where they come nearer a side than the minimum spacing.
  set layers [lsort -unique [lmap side $sides {lindex $side 0}]]
  set obstacles {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [lsearch -exact $layers [$box getTechLayer]] < 0} continue
          dict lappend obstacles [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    foreach layer $layers {
      foreach box [wire_boxes $net $layer] {
        dict lappend obstacles $layer $box
      }
    }
  }
  set frames {}
  foreach side $sides {
    lassign $side layer axis across_lo across_hi lo hi source
    lassign $source sx0 sy0 sx1 sy1
    set spacing [$layer getSpacing]
    # Along the side, a cut reaches twice the spacing past the shape, beyond the kit's corner
    # spacing (0.04 um on M5), since the frame's ends are convex corners.
    set clear [expr {2 * $spacing}]
    set cuts {}
    if {[dict exists $obstacles $layer]} {
      foreach box [dict get $obstacles $layer] {
        lassign $box x0 y0 x1 y1
        # The framed shape itself, and anything that lies within it
        if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} continue
        if {$axis eq "y"} {
          set box_across [list $x0 $x1]
          set box_along [list $y0 $y1]
        } else {
          set box_across [list $y0 $y1]
          set box_along [list $x0 $x1]
        }
        if {[lindex $box_across 1] + $spacing <= $across_lo || [lindex $box_across 0] - $spacing >= $across_hi} continue
        if {[lindex $box_along 1] + $clear <= $lo || [lindex $box_along 0] - $clear >= $hi} continue
        lappend cuts [list [expr {[lindex $box_along 0] - $clear}] [expr {[lindex $box_along 1] + $clear}]]
      }
    }
    foreach piece [interval_minus $lo $hi $cuts] {
      lassign $piece piece_lo piece_hi
      if {$piece_hi - $piece_lo < 2 * [$layer getWidth]} continue
      if {$axis eq "y"} {
        set box [list $across_lo $piece_lo $across_hi $piece_hi]
      } else {
        set box [list $piece_lo $across_lo $piece_hi $across_hi]
      }
      lappend frames [odb::dbObstruction_create $block $layer {*}$box]
      # Later sides keep clear of this frame as of any other shape.
      dict lappend obstacles $layer $box
    }
  }
  return $frames
}
