# FAULT
set fault ""
if {[info exists ::env(BMD_ECO_FAULT)]} {
  set fault $::env(BMD_ECO_FAULT)
}
if {$fault ni {moved repair markers}} {
  utl::error FLW 972 "BMD_ECO_FAULT is '$fault', not moved, repair or markers."
}
set fault_made 0

# Instances within 5 um of the first new cell, nearest first, as {distance inst {box}}
proc near_first_new_cell {} {
  set anchor [[lindex $::placing 0] getBBox]
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin])}]
    if {$distance < 5 * $::dbu} {
      lappend near [list $distance $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return [lsort -integer -index 0 $near]
}

# MOVED START CELL
# The locked start cell nearest the first new cell moves into the free site beside it.
if {$fault eq "moved"} {
  rename detailed_placement eco_detailed_placement
  proc detailed_placement {args} {
    eco_detailed_placement {*}$args
    if {$::fault_made} return
    set ::fault_made 1
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set core [$block getCoreArea]
    set near [near_first_new_cell]
    foreach entry $near {
      lassign $entry distance inst box
      if {![dict exists $::before [$inst getName]] || [$inst getPlacementStatus] ne "LOCKED"} continue
      foreach shift [list [$site getWidth] [expr {-[$site getWidth]}]] {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 + $shift}]
        set x1 [expr {$x1 + $shift}]
        set free [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
        foreach other $near {
          lassign $other other_distance other_inst other_box
          lassign $other_box ox0 oy0 ox1 oy1
          if {$other_inst ne $inst && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          # The database refuses to move a locked instance, so the lock is lifted for the move.
          lassign [$inst getLocation] x y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr {$x + $shift}] $y
          $inst setPlacementStatus LOCKED
          utl::warn FLW 973 [format "Fault moved: start cell %s (%s) moved from x %.3f to %.3f um." \
            [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($x + $shift) / $::dbu}]]
          return
        }
      }
    }
    utl::error FLW 972 "Fault moved: no locked start cell near [[lindex $::placing 0] getName] has a free site beside it."
  }
}

# REPAIR OUTSIDE THE CHANGE
# The resizer's repair_design runs only on a slew or capacitance miss, and the start database has
# none, so the fault goes into the hold rounds, the repair that does run. Ahead of their first
# placement, the kit's hold buffer is put on a two-pin start net outside the change, next to the
# start cell nearest the first new cell, and the placer then legalizes it with the round's buffers.
if {$fault eq "repair"} {
  rename detailed_placement eco_detailed_placement
  proc detailed_placement {args} {
    # Between the snapshot before repair and the list of repair cells, only the hold rounds place.
    if {!$::fault_made && [info exists ::before_repair] && ![info exists ::repair_cells]} {
      set ::fault_made 1
      set block [ord::get_db_block]
      set found ""
      foreach entry [near_first_new_cell] {
        set inst [lindex $entry 1]
        if {![dict exists $::before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
              || ![dict exists $::pins_before [$net getName]] || [dict exists $::scope [$net getName]]
              || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
          foreach other [$net getITerms] {
            if {[$other isInputSignal] && [dict exists $::before [[$other getInst] getName]]} {
              set found [list $net $other]
            }
          }
          if {$found ne ""} break
        }
        if {$found ne ""} break
      }
      if {$found eq ""} {
        utl::error FLW 972 "Fault repair: no two-pin start net outside the change near [[lindex $::placing 0] getName]."
      }
      lassign $found net load
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] fault_hold_buffer]
      set buffer_net [odb::dbNet_create $block fault_hold_net]
      $load disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $load connect $buffer_net
      put_at $buffer [iterm_centre $load]
      utl::warn FLW 973 "Fault repair: [$buffer getName] ahead of [[$load getInst] getName]/[[$load getMTerm] getName] on start net [$net getName]."
    }
    eco_detailed_placement {*}$args
  }
}

# BLOCKED PIN
# An input pin of the first new cell on a net of the change is covered on M1 and M2. Pin access
# does not weigh design blockages, so the router still lands vias on the pin, each a short.
if {$fault eq "markers"} {
  rename detailed_route eco_detailed_route
  proc detailed_route {args} {
    if {!$::fault_made} {
      set ::fault_made 1
      set block [ord::get_db_block]
      set inst [lindex $::new_cells 0]
      set pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::reroute [[$iterm getNet] getName]]} {
          set pin $iterm
          break
        }
      }
      if {$pin eq ""} {
        utl::error FLW 972 "Fault markers: [$inst getName] has no input on a net of the change."
      }
      set box [$pin getBBox]
      foreach layer {M1 M2} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      utl::warn FLW 973 [format "Fault markers: M1 and M2 blockages over %s/%s (%s), %.3f %.3f to %.3f %.3f um." \
        [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName] [expr {double([$box xMin]) / $::dbu}] \
        [expr {double([$box yMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
    }
    eco_detailed_route {*}$args
  }
}

source [file join [file dirname [file normalize [info script]]] blank_eco.tcl]
