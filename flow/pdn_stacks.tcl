# M6 TO M8 STACKS
# Each stack is an M7 pad with a 7 x 3 array of V6 and V7 cuts, at a 78 nm pitch to keep the deck's
# 45 nm cut spacing, in fixed columns where M8 lies over an M6 strap of the same net. Eight columns
# fall under the M9 straps, alternately of VDD and VSS, and two more cross the row macros.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set cut_pitch [expr {round(0.078 * $dbu)}]
set pad_half_width [expr {round(0.272 * $dbu)}]

set m7_grid [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
set columns {}
foreach fraction {0.0625 0.125 0.1875 0.3125 0.4375 0.5625 0.6875 0.8125 0.875 0.9375} {
  set x [expr {[$core xMin] + round($fraction * [$core dx])}]
  lappend columns [expr {$m7_origin + (($x - $m7_origin) / $m7_pitch) * $m7_pitch}]
}

proc straps_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach upper [straps_on $net $m8] {
    foreach lower [straps_on $net $m6] {
      if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} continue
      set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
      foreach x $columns {
        if {$x - $pad_half_width < [$lower xMin] || $x + $pad_half_width > [$lower xMax]} continue
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [$lower yMin] \
          [expr {$x + $pad_half_width}] [$lower yMax] STRIPE
        for {set column -3} {$column <= 3} {incr column} {
          for {set row -1} {$row <= 1} {incr row} {
            set cut_x [expr {$x + $column * $cut_pitch}]
            set cut_y [expr {$y + $row * $cut_pitch}]
            odb::dbSBox_create $swire $via67 $cut_x $cut_y STRIPE
            odb::dbSBox_create $swire $via78 $cut_x $cut_y STRIPE
          }
        }
        incr stacks
      }
    }
  }
  utl::info FLW 904 "$net_name: $stacks via stacks from M6 to M8."
  if {!$stacks} {
    utl::error FLW 905 "$net_name: no M8 strap lies over an M6 strap of its net."
  }
}
