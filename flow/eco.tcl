source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The kit has one set of extraction rules, so both corners read the flow's SPEF of this database.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# The tree stage keeps 13 ps of hold margin. Here 10 ps covers the reroute after the repair: a full
# reroute took the worst endpoint from +5.0 to -0.09 ps in run 12. On the extracted database
# the flow and sign-off then read the same hold slack. Slews are repaired down to 10% under the
# Liberty limit, since sign-off read 336 ps where the flow saw five pins over 320 ps.
# The timing pass repairs setup to 30 ps, 2 ps over the release's +28.0 ps at SS: placement
# parasitics gave a hold buffer on a chained input about 70 ps, routed it took 144 ps (run 19), so
# only the routed database shows which paths fall short. The hold pass mends only misses, as before.
set setup_margin [expr {$::env(BMD_ECO_PASS) eq "timing" ? 30 : 0}]
set hold_margin 10
set slew_margin 10
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
utl::info FLW 931 [format "Before the ECO: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses." \
  $setup_slack $hold_slack $slew_misses $capacitance_misses]

# UNBUFFERED OUTPUTS
# The scan chains are stitched after the flow has buffered the ports, so a chain's last flop can
# drive its scan_out pin and functional logic from one net.
proc is_port_buffer {pin} {
  return [expr {[$pin isOutputSignal] && [string match "BUF*" [[[$pin getInst] getMaster] getName]]}]
}

set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1 || ![is_port_buffer [lindex $pins 0]]} {
    lappend unbuffered $bterm
  }
}
utl::info FLW 935 "[llength $unbuffered] output ports without a buffer of their own."

# UNBUFFERED INPUTS
# Sign-off wants a buffer between every port and its logic; a hold buffer (BUF or HB) counts. Once
# the chains are stitched again after the tree, a chain's first flop can sit on its scan_in pin's
# net with neither between (scan_in[7] in run 19).
proc is_input_buffer {pin} {
  return [expr {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]}]
}

set unbuffered_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1 || ![is_input_buffer [lindex $pins 0]]} {
    lappend unbuffered_inputs $bterm
  }
}
utl::info FLW 949 "[llength $unbuffered_inputs] input ports without a buffer of their own."

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at TT. These slews come from the wires and read only
# about 6% higher at SS, so any load of a clock net over 56 ps here is split off its net, leaf
# buffers' inputs too, since a slow input makes that whole leaf late.
source [file join [file dirname [info script]] clock_split.tcl]
set slow_clock_pins [slow_clock_loads 56]

# PASSES
# The clock pass moves slow clock loads only, and is routed and extracted before the timing pass,
# so that hold is repaired against the tree as it is routed. Leaves that were late by 70 ps
# otherwise drew hundreds of hold buffers. The hold pass repairs only if the timing pass's reroute
# left a setup, hold, slew or capacitance miss. In run 16 that reroute left 21 loads of one net
# at up to 329.7 ps at FF.
set pass $::env(BMD_ECO_PASS)
if {$pass eq "clock"} {
  set unbuffered {}
  set unbuffered_inputs {}
  set needed [dict size $slow_clock_pins]
} elseif {$pass eq "timing"} {
  set slow_clock_pins {}
  set needed [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin || [llength $unbuffered]
    || [llength $unbuffered_inputs] || $slew_misses || $capacitance_misses}]
} elseif {$pass in {hold vt}} {
  set slow_clock_pins {}
  set unbuffered {}
  set unbuffered_inputs {}
  set misses [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_misses || $capacitance_misses}]
  set needed [expr {$pass eq "hold" && $misses}]
} else {
  utl::error FLW 944 "BMD_ECO_PASS is '$pass', not clock, timing, hold or vt."
}

# NOTHING TO FIX
# The database then stays as 6_final.odb, and no 7_eco_changed tells the Makefile to extract it again,
# nor a 7_eco_route.odb to route it.
file delete $::env(RESULTS_DIR)/7_eco_changed $::env(RESULTS_DIR)/7_eco_route.odb \
  $::env(RESULTS_DIR)/7_eco_${::env(BMD_ECO_PASS)}_marker_round \
  {*}[glob -nocomplain $::env(REPORTS_DIR)/7_eco_${::env(BMD_ECO_PASS)}_drc_*.rpt \
    $::env(LOG_DIR)/7_eco_${::env(BMD_ECO_PASS)}_route_*.log]

# SETUP RECOVERY BY THRESHOLD VOLTAGE
# The timing pass repairs setup to 30 ps on wires that it has not routed yet, and their routed wires
# take back part of it: 30.05 ps before its reroute and 20.71 ps after in run 22, 30.16 and 21.13 in
# run 23 with the placement estimate above. The loss lies in one routed net: a slew buffer's net of
# 73 loads in a box of 9 by 7 um, with 41.4 ps of wire delay to its farthest load. So after the hold pass
# and its reroute, the vt pass, where it finds no miss but setup under the timing pass's margin,
# repairs setup to that margin on the extracted wires by changes of threshold voltage alone. Up to
# run 41 the hold pass made this recovery only where it found no miss itself, and run 41's, which
# mended hold, ended at +3.37 ps of setup at SS. The R, L and SL flavours of a kit cell
# have the same pins and obstructions in the kit's LEF but for the threshold layer, so every wire
# stays as it is and the SPEF of this database stays valid: nothing is routed or extracted again.
# The resizer's own swaps take out the wires of every net on a swapped cell (24 nets of 11 cells in
# run 23, found open by sign-off's routing check), since its incremental global routing follows
# them. So the swaps are only chosen here, and written to 7_eco_vt_swaps.txt for vt_swaps.tcl, which
# makes them on the database in a session without the resizer. Swaps that take hold below zero are
# not kept.
set vt_swaps_file $::env(RESULTS_DIR)/7_eco_vt_swaps.txt
file delete $vt_swaps_file
set vt_setup_margin 30
proc vt_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
if {$pass eq "vt" && $misses} {
  utl::warn FLW 968 [format "No threshold-voltage recovery: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses." \
    $setup_slack $hold_slack $slew_misses $capacitance_misses]
}
if {$pass eq "vt" && !$misses && $setup_slack < $vt_setup_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The global router follows every swap: it stopped with signal 11 in addDirtyNet without this.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  # The kit's hold buffer HB4xp67 shares its footprint with BUFx4, whose pins differ, and the resizer
  # took one for the other as a change of threshold voltage: the hold buffers are left alone.
  set hold_buffers [lmap inst [$block getInsts] {
    if {![string match "HB*" [[$inst getMaster] getName]]} continue
    get_cells [$inst getName]
  }]
  if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
  }
  repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
  if {[llength [$block getInsts]] != [dict size $masters]} {
    utl::error FLW 962 "The threshold-voltage repair added or removed cells."
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      utl::error FLW 962 "$name: a new cell in the threshold-voltage repair."
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[vt_base $old] ne [vt_base $new]} {
      utl::warn FLW 963 "$name: $old became $new, not a change of threshold voltage; not kept."
      $inst swapMaster [[ord::get_db] findMaster $old]
      continue
    }
    lappend swaps [list $name $old $new]
  }
  set vt_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set vt_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$vt_hold < 0} {
    utl::warn FLW 964 [format "Threshold-voltage repair not kept: hold %.2f ps with its %d swaps (setup %.2f ps)." \
      $vt_hold [llength $swaps] $vt_setup]
    exit
  }
  utl::info FLW 961 [format "%d cells to change threshold voltage: setup %.2f to %.2f ps, hold %.2f to %.2f ps." \
    [llength $swaps] $setup_slack $vt_setup $hold_slack $vt_hold]
  if {[llength $swaps]} {
    set file [open $vt_swaps_file w]
    foreach swap $swaps {
      puts $file [join $swap " "]
    }
    close $file
  }
  exit
}

if {!$needed} {
  utl::info FLW 932 "Nothing to repair in the $pass pass, the routed database is kept as it is."
  exit
}

# SNAPSHOT
# Each cell's master and location, and each net's pins, so that the nets the repair changes can be
# told from the rest afterwards.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Unchanged cells are locked so that the detailed placer moves only new and resized ones.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# CLOCK SPLITS
split_clock_loads $slow_clock_pins clock_split

set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block port_buffer_net_$index]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  utl::info FLW 936 "[$bterm getName]: port buffer [$buffer getName]."
  incr index
}
foreach bterm $unbuffered_inputs {
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block port_buffer_net_$index]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The port keeps its net, whose name the netlist writer gives the port, and the loads move to the
  # buffer's output. Moving the port instead wrote the buffer as the driver of an input port in
  # run 21's netlist, which the hand-off's SPEF check failed.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  utl::info FLW 936 "[$bterm getName]: port buffer [$buffer getName]."
  incr index
}

# ESTIMATED WIRES FOR NEW NETS
# The placement estimate is made once the edits above are done, and the SPEF is read over it again,
# so that the resizer estimates every net that it makes or changes from its Steiner tree, while
# every other net keeps its extracted parasitics (both read -1.51 ps of setup and -9.53 ps of hold
# on run 22's routed database, where the estimate alone read -31.06 and -30.98). Without it, repair
# counted no wire on the nets it made. It did not keep the setup that the repair reached, though
# (run 23: 30.16 ps before the reroute and 21.13 after, against 30.05 and 20.71 in run 22), and the
# hold pass recovers it (SETUP RECOVERY BY THRESHOLD VOLTAGE). Made before the edits, the estimate
# stopped repair with EST-0104, since the edits leave nets to estimate again.
if {$pass ne "clock"} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

# Slews over the Liberty limit come first, since the extracted wires of a few long nets exceed
# what the global router's estimate gave.
if {$pass eq "timing" || ($pass eq "hold" && ($slew_misses || $capacitance_misses))} {
  repair_design -slew_margin $slew_margin -verbose
}
# Buffer removal is left out: it merges two routed nets, which the incremental global router cannot
# do on this database (GRT-0703 on the first removal, with the estimate above in place).
if {$pass ne "clock"} {
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_buffer_removal -verbose
}
utl::info FLW 934 [format "After repair, before rerouting: setup %.2f ps, hold %.2f ps." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
# Only the nets that the repair changed lose their wires: nets with a new, resized or moved cell on
# them, and nets whose pins changed. The detailed router keeps the wires of every other net and
# routes the new ones first (its first passes leave nets that have wires alone), then mends markers
# where they stand, which may move a neighbour's wire.
# Run 12's clock pass routed the changed nets and the nets of every cell within a row of a changed
# one, and stalled at 120 markers (M2 end-of-line keep-out, shorts and rechecks at 28 places).
# BMD_ECO_WIRES=all takes out every signal wire as releases up to 1.0 did.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_insts $inst
  }
}
set reroute {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set reroute $name 1
  }
}
set wires_mode [expr {[info exists ::env(BMD_ECO_WIRES)] && $::env(BMD_ECO_WIRES) ne "" ? $::env(BMD_ECO_WIRES) : "changed"}]
if {$wires_mode ni {changed all}} {
  utl::error FLW 945 "BMD_ECO_WIRES is '$wires_mode', not changed or all."
}
proc take_out_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  return $destroyed
}
proc all_signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    $net getName
  }]
}
set signal_wires [llength [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set net
}]]
utl::info FLW 946 "[llength $changed_insts] cells new, resized or moved, [dict size $reroute] nets changed."
if {$wires_mode eq "all"} {
  set destroyed [take_out_wires [all_signal_nets]]
} else {
  set destroyed [take_out_wires [dict keys $reroute]]
}
utl::info FLW 933 "$destroyed of $signal_wires signal wires taken out for rerouting."

# ROUTE
# The global router's guides go into the database, which eco_route.tcl routes in sessions of its own:
# the detailed router reads a database once a session and keeps its own copy, so a second routing in
# one session works on that copy. In run 36 the first routing stopped with DRT-1231, and the two that
# followed in the same session, the fallback full reroute included, ended with the same 86 markers;
# the router's checker, run in a new session over each marker's box on the database that the session
# wrote, found none of them (run 37's record).
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/7_eco_route.odb
