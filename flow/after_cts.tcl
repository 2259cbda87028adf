set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS ONTO THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside the leaf buffer of the free-running register
# nearest to it, driven from the same net, so that the macro and the registers at its pins share
# the tree down to the last stage. Gated leaves are passed over.
set free_nets {}
set queue [lmap name {clock_base_tap_net clock_south_tap_net clock_north_tap_net} {$block findNet $name}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend free_nets $net
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

proc pin_centre {pin} {
  set box [[$pin getInst] getBBox]
  if {[$pin getMTerm] ne "NULL"} {
    set box [$pin getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free_flops {}
foreach net $free_nets {
  foreach pin [$net getITerms] {
    if {[string match "SDFH*" [[[$pin getInst] getMaster] getName]]} {
      lappend free_flops [list $net {*}[pin_centre $pin]]
    }
  }
}
if {![llength $free_flops]} {
  utl::error FLW 920 "No free-running register found below the clock taps."
}

# A macro's clock pin and its wire on a leaf of 30 registers clocked that leaf 15 to 27 ps after
# every other, and beyond the insertion limit, so the macro takes a buffer of the leaf's master.
set macro_leaves {}
set macro_index 0
foreach name $::bmd_macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] x y
  set best ""
  set best_distance 0
  foreach flop $free_flops {
    lassign $flop net flop_x flop_y
    if {$net in $macro_leaves} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isOutputSignal]} {
      set leaf_buffer [$leaf_pin getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master clock_macro_$macro_index]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clock_macro_net_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend macro_leaves $best
  incr macro_index
  utl::info FLW 921 [format "%s/clk on its own buffer beside %s, %.1f um from its register." $name \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}

# ROOT BALANCE
# The subtrees below the band taps and the clock gates differ in depth. A root whose registers are
# clocked early gets a chain of delay buffers in front of it, up to the latest root's mean arrival
# at SS.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc clock_root {net} {
  while {[lsearch -exact $::bmd_tree_roots [$net getName]] < 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[$pin getInst] findITerm A]
      }
    }
    if {$driver eq "" || $driver eq "NULL" || [$driver getNet] eq "NULL"} {
      return ""
    }
    set net [$driver getNet]
  }
  return [$net getName]
}

proc root_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set root [clock_root [[sta::sta_to_db_pin $pin] getNet]]
      dict lappend arrivals $root [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return [dict map {root values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set means [root_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
# A delay buffer adds about 17 ps at SS. The count rounds down, so that no root ends later than
# the latest one.
set step 17.0
set chain 0
dict for {root mean} $means {
  set count [expr {int(($latest - $mean) / $step)}]
  utl::info FLW 923 [format "Root %s at %.1f ps, %d delay buffers." $root $mean $count]
  if {!$count || $root eq ""} continue
  set driver ""
  foreach pin [[$block findNet $root] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set input [$driver findITerm [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set source [$input getNet]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_${chain}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "clock_delay_net_${chain}_$index"]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
  }
  $input disconnect
  $input connect $source
  incr chain
}
detailed_placement
estimate_parasitics -placement
dict for {root mean} [root_arrivals] {
  utl::info FLW 924 [format "Root %s at %.1f ps after balance." $root $mean]
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(BMD_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_clock_min_period
report_clock_skew -setup
report_clock_skew -hold

# REPAIR AT BOTH CORNERS
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK ARRIVALS
# Every register and macro clock pin, at each corner, midway between early and late arrival.
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::info FLW 922 [format "%s at %s: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps." \
      $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
