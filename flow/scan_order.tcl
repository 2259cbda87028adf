# SCAN ORDER AFTER THE TREE
# The chains stitched after global placement follow location only, so that a scan input was often
# fed from a flop on another leaf whose clock came earlier, which hold repair then mended with
# buffers. Once the tree is built, the chains are stitched again from the flops' leaves:
# - The leaves are sorted by the centre of their flops from west to east and cut into eight columns
#   of equal flop count, as before. A leaf that crosses a cut is split across it by location.
# - In a column, the leaves of the west half run north by their centre and those of the east half
#   back south, so both ends of a chain stay near the scan pins on the south edge.
# - Within a leaf, the flops run from the latest clock arrival at FF to the earliest, so that every
#   scan input on a leaf is fed from a flop whose clock arrives no earlier than its own.
# Scan-path buffers that repair put on the old order and that feed nothing once it is undone are
# removed.
# Needs ::clock_arrival::latencies from the sign-off SDC helper, with a corner named fast.
set block [ord::get_db_block]
set chains 8

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY LEAF
set fast_arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $corners fast] && $iterm ne "" && $iterm ne "NULL"} {
      dict set fast_arrival [[$iterm getInst] getName] [expr {[dict get $corners fast] * 1e12}]
    }
  }
}
set leaves [dict create]
set missing 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  set name [$inst getName]
  if {[dict exists $fast_arrival $name]} {
    set time [dict get $fast_arrival $name]
  } else {
    set time ""
    incr missing
  }
  dict lappend leaves $leaf [list $inst {*}[scan_order_centre $inst] $time]
}
if {$missing} {
  utl::error FLW 950 "$missing scan flops without a clock arrival at FF."
}

# A leaf, or a piece of one: its flops, latest clock first, and its centre.
proc scan_order_piece {flops} {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / double([llength $flops])}]
  return [list [lsort -real -decreasing -index 3 $flops] $x $y]
}

set pieces {}
dict for {leaf flops} $leaves {
  lappend pieces [scan_order_piece $flops]
}
set pieces [lsort -real -index 1 $pieces]
set count [tcl::mathop::+ {*}[lmap piece $pieces {llength [lindex $piece 0]}]]

# COLUMNS
set columns {}
set column {}
set filled 0
set chain 0
while {[llength $pieces]} {
  set pieces [lassign $pieces piece]
  set size [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
  set room [expr {$size - $filled}]
  set flops [lindex $piece 0]
  if {[llength $flops] > $room} {
    set flops [lsort -integer -index 1 $flops]
    set pieces [linsert $pieces 0 [scan_order_piece [lrange $flops $room end]]]
    set piece [scan_order_piece [lrange $flops 0 [expr {$room - 1}]]]
  }
  lappend column $piece
  incr filled [llength [lindex $piece 0]]
  if {$filled == $size} {
    lappend columns $column
    set column {}
    set filled 0
    incr chain
  }
}
if {[llength $columns] != $chains} {
  utl::error FLW 951 "Scan order: [llength $columns] columns for $chains chains."
}

# STITCH
set old_scan_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lsort -real -index 1 [lindex $columns $chain]]
  set total [tcl::mathop::+ {*}[lmap piece $column {llength [lindex $piece 0]}]]
  set west {}
  set east {}
  set filled 0
  foreach piece $column {
    if {$filled < $total / 2} {
      lappend west $piece
    } else {
      lappend east $piece
    }
    incr filled [llength [lindex $piece 0]]
  }
  set order {}
  foreach piece [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
    lappend order {*}[lmap flop [lindex $piece 0] {lindex $flop 0}]
  }

  # The chain starts where the port's buffer, or the port, feeds it.
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  # The scan output's buffer input, or the port, is found from the port back through buffers to
  # the first net that a scan flop drives.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getNet]
  set tail_load $port
  while 1 {
    set driver [scan_order_driver $tail]
    if {$driver eq ""} {
      utl::error FLW 952 "scan_out\[$chain\] is not driven from a scan flop."
    }
    set driver_inst [$driver getInst]
    if {[string match "SDFH*" [[$driver_inst getMaster] getName]]} break
    if {![string match "BUF*" [[$driver_inst getMaster] getName]]} {
      utl::error FLW 953 "scan_out\[$chain\] is driven through [$driver_inst getName], not a buffer."
    }
    set tail_load [$driver_inst findITerm A]
    set tail [$tail_load getNet]
  }

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL"} {
      lappend old_scan_nets [$old getName]
    }
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
  }
  $tail_load disconnect
  $tail_load connect $source
  utl::info FLW 954 "Scan chain $chain: [llength $order] flops on [llength $column] leaves or pieces."
}

# BUFFERS LEFT WITHOUT LOADS
proc scan_order_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}

set removed 0
set queue $old_scan_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [scan_order_has_loads $net]} continue
  set driver [scan_order_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend queue [$input getName]
  }
}
utl::info FLW 955 "Scan order: $removed buffers without loads removed."
