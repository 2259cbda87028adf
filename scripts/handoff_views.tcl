foreach name {BMD_ODB BMD_LEF BMD_LAYOUT BMD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(BMD_ODB)

# LEF ABSTRACT
# -bloat_occupied_layers would obstruct M7 to M9 over the whole block. The plain abstract keeps
# every shape, and scripts/lef_abstract.py then covers M1 to M6 whole and keeps the pads and straps.
write_abstract_lef $::env(BMD_LEF)

# LAYOUT FACTS FOR THE LEF AND GDS CHECKS
# Units, the die, the track grids, every shape on M7 and the vias, one a line.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set facts [open $::env(BMD_LAYOUT) w]
puts $facts "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} continue
  foreach axis {x y} tracks [list [$grid getGridX] [$grid getGridY]] {
    if {[llength $tracks] > 1} {
      puts $facts "track [$layer getName] $axis [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]"
    }
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        puts $facts "m7 [$net getName] [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set on_m7 0
  # The decoder returns 7 (END_DECODE) after the last element.
  while {[$decoder next] != 7} {
    if {[$decoder getLayer] eq $m7} {
      set on_m7 1
    }
  }
  if {$on_m7} {
    puts $facts "m7 [$net getName] SIGNAL_WIRE"
  }
}

foreach via [concat [$tech getVias] [$block getVias]] {
  puts $facts "via [$via getName]"
}

set with_m7 {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach box $shapes {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend with_m7 $master
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $with_m7} {
    set box [$inst getBBox]
    puts $facts "m7 [$inst getName] CELL [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $facts

# NETLIST
# Fill, taps and decaps have no function and no model, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match "DECAP*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BMD_NETLIST)
