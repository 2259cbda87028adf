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

# GATE DRIVERS
# The tree builder moves each clock gate to the middle of its registers, so that the gates stand up
# to 80 um from where flow/clock_trunk.tcl set their hub's gate driver level with them. Each gate
# driver moves again, along the trunk, level with the centre of its gates' clock pins.
foreach side {south north} {
  set driver [$block findInst clock_${side}_gates]
  set net [[$driver findITerm Y] getNet]
  set heights {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend heights [lindex [pin_centre $pin] 1]
    }
  }
  set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights])) - [[$driver getMaster] getHeight] / 2}]
  utl::info FLW 916 [format "clock_%s_gates from %.1f to %.1f um, level with its %d clock gates." $side \
    [expr {double([lindex [$driver getLocation] 1]) / $dbu}] [expr {double($y) / $dbu}] [llength $heights]]
  $driver setPlacementStatus PLACED
  $driver setLocation [lindex [$driver getLocation] 0] $y
}
detailed_placement
foreach side {south north} {
  [$block findInst clock_${side}_gates] setPlacementStatus FIRM
}

# CLOCK NET SPLITS
# Leaf nets route on M2 and M3 as signals, since the global router keeps the clock layer range for
# the upper nets only, and upper nets beside the east macros' pins detoured to 2.8 times their
# length in run 13. Routed, nets whose loads read over 53 ps here at SS slewed 54 to 271 ps at TT.
# Each tree net over 45 ps at a load is cut in two across its longer side, and the half farther
# from its driver goes to a copy of that driver at the half's centre, fed from the driver's input,
# so that both halves keep their depth. A clock gate's root buffer is not copied, since the gate
# would then drive the long wire to the copy. Its loads are shared once among new buffers one
# level below it, each at the centre of at most six, or halfway to a lone load.
# With ideal clocks, the slews of loads moved to a new net are not timed again.
# Upper nets, whose loads are clock buffers, are also estimated at M3's resistance and held to
# 48 ps there. Routed, their long branches ran on M3 and M4 as much as on M5: in run 41 the two
# slowest tree-cell inputs at TT, 62.5 and 58.7 ps on the routed database, read 42.8 and 43.0 ps at
# SS with M5 wires here, under the 45 ps target, and 51.6 and 58.2 ps with M3 wires. On the same
# database, the upper-net loads that read over 48 ps with M3 wires lie in six tree nets.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set clock_slew_target 45
set upper_slew_target 48
set cut_index 0
proc group_centre {group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
  return [list $x $y]
}

proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [load_groups [lrange $loads 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $loads $half end] $size]]
}

set level_index 0

proc load_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc drives_clock_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf_|clock_cut_|clock_level_)} [[$driver getInst] getName]]} continue
    lappend nets $net
  }
  return $nets
}

proc worst_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set levelled {}
for {set round 0} {$round < 6} {incr round} {
  # The timer does not time a new buffer's output before the loads that it takes over, which then keep
  # their old slews (run 38: a net cut down to one register still read the 130.6 ps of its whole leaf,
  # and 100 splits piled 40 buffers onto one net at 331 ps). The timing graph is built again each round.
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  set misses {}
  set missed {}
  foreach net [tree_nets] {
    set slew [worst_load_slew $net]
    if {$slew > $clock_slew_target} {
      lappend misses [list $net [$net getFirstOutput] $slew]
      lappend missed [$net getName]
    }
  }
  set_wire_rc -clock -layer M3
  estimate_parasitics -placement
  set upper 0
  foreach net [tree_nets] {
    if {[$net getName] in $missed || ![drives_clock_cells $net]} continue
    set slew [worst_load_slew $net]
    if {$slew > $upper_slew_target} {
      lappend misses [list $net [$net getFirstOutput] $slew]
      incr upper
    }
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  utl::info FLW 925 [format "Round %d: %d tree nets over %d ps at a load, %d more upper nets over %d ps with M3 wires." \
    $round [expr {[llength $misses] - $upper}] $clock_slew_target $upper $upper_slew_target]
  if {![llength $misses]} break

  foreach miss $misses {
    lassign $miss net driver slew
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[load_centre $iterm]]
      }
    }
    set master [[$driver getInst] getMaster]
    set source [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {$source ne "NULL" && [string match "ICG*" [[[$source getInst] getMaster] getName]]} {
      if {[$net getName] in $levelled} continue
      lappend levelled [$net getName]
      set groups [load_groups $loads [expr {min(6, ([llength $loads] + 1) / 2)}]]
      lassign [load_centre $driver] driver_x driver_y
      foreach group $groups {
        lassign [group_centre $group] x y
        # A lone load gains nothing from a buffer beside it, since its whole wire then stays on the
        # root's net (run 43, a trial of the tree stage on run 41's placement: 54.4 ps at SS with
        # M3 wires, from the root to a level buffer over 55 um away). Its buffer stands halfway
        # along that wire instead.
        if {[llength $group] == 1} {
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
        set buffer [odb::dbInst_create $block $master clock_level_$level_index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set level_net [odb::dbNet_create $block clock_level_net_$level_index]
        $level_net setSigType CLOCK
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $level_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $level_net
        incr level_index
      }
      utl::info FLW 928 [format "%s: %.1f ps, %d loads under %d new buffers." [$net getName] $slew \
        [llength $loads] [llength $groups]]
      continue
    }
    if {[llength $loads] < 2} {
      utl::warn FLW 926 [format "%s: %.1f ps at its only load, left as it is." [$net getName] $slew]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    lassign [load_centre $driver] driver_x driver_y
    lassign [group_centre $low] low_x low_y
    lassign [group_centre $high] high_x high_y
    if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
      lassign [list $low $low_x $low_y] far x y
    } else {
      lassign [list $high $high_x $high_y] far x y
    }
    set buffer [odb::dbInst_create $block $master clock_cut_$cut_index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set cut_net [odb::dbNet_create $block clock_cut_net_$cut_index]
    $cut_net setSigType CLOCK
    [$buffer findITerm Y] connect $cut_net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $cut_net
    }
    utl::info FLW 927 [format "%s: %.1f ps, %d of %d loads onto %s." [$net getName] $slew \
      [llength $far] [llength $loads] [$buffer getName]]
    incr cut_index
  }
  detailed_placement
}
sta::network_changed_non_sdc
estimate_parasitics -placement
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [worst_load_slew $net] > $clock_slew_target} {
    utl::info FLW 929 [format "%s: %.1f ps at a load after the splits." [$net getName] [worst_load_slew $net]]
    incr over
  }
}
set_wire_rc -clock -layer M3
estimate_parasitics -placement
foreach net [tree_nets] {
  if {[drives_clock_cells $net] && [worst_load_slew $net] > $upper_slew_target} {
    utl::info FLW 929 [format "%s: %.1f ps at a load with M3 wires after the splits." [$net getName] [worst_load_slew $net]]
    incr over
  }
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
utl::info FLW 930 "$over clock nets over their targets at a load after the splits."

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

# The south subtrees are fed from the second trunk stage and come about 100 ps early. Their delay
# buffers are SLVT like the tree, so that the balance at SS holds at FF too. A buffer adds about
# 15 ps at SS, and the count rounds down, so that no root ends later than the latest one. Later
# passes take the step that the first one measured, and add what it fell short by.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set step 15.0
set chain 0
set counts {}
for {set pass 0} {$pass < 3} {incr pass} {
  set means [root_arrivals]
  set steps {}
  dict for {root count} $counts {
    lappend steps [expr {([dict get $means $root] - [dict get $previous $root]) / $count}]
  }
  if {[llength $steps]} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    utl::info FLW 915 [format "A delay buffer added %.1f ps." $step]
  }
  set previous $means
  set counts {}
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {root mean} $means {
    set count [expr {int(($latest - $mean) / $step)}]
    if {$count && $root ne ""} {
      dict set counts $root $count
    }
    utl::info FLW 923 [format "Pass %d: root %s at %.1f ps, %d delay buffers." $pass $root $mean $count]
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
    incr added $count
  }
  detailed_placement
  estimate_parasitics -placement
  if {!$added} break
}
dict for {root mean} [root_arrivals] {
  utl::info FLW 924 [format "Root %s at %.1f ps after balance." $root $mean]
}

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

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
# Setup first, then hold in two steps. Repair picks one hold buffer a call, the one with the most
# delay per area. With the platform's cells barred that is BUFx2, about 15 ps at FF, and a chained
# input took chains of up to nine. HB4xp67, the kit's hold buffer, gives about 35 ps at FF in the
# area of 1.4 BUFx2. The platform bars it with the other xp cells to ease congestion, but it has two
# pins across seven tracks like BUFx4. It is allowed for the first step only, and only where the
# setup slack stays above the guard after each buffer: at
# about 70 ps a buffer at SS, it otherwise took the worst setup path from +16.9 to +3.5 ps at the tree.
# The second step mends the rest with the barred list as before, in steps of one BUFx2.
set hold_cell [get_lib_cells HB4xp67_ASAP7_75t_R]
set hold_setup_guard 20
repair_timing_helper -setup
unset_dont_use $hold_cell
repair_timing -hold -setup_margin $hold_setup_guard -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cell
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
