# RELEASE 1.2 ECO: BLANK
# Builds the netlist change that eco/derive_change.py derived (BMD_ECO_CHANGE, change.txt) into a
# copy of release 1.1's final database (6_eco_start.odb with its SDC and SPEF), and writes
# 6_1_fill.odb for the final report. The frozen design's scripts are not changed: this script reads
# flow/trunk_frames.tcl from them, and the Makefile runs flow/eco.tcl's hold pass and
# flow/vt_swaps.tcl on its result.
#
# - New cells are created as the change names them; each changed register's D moves to its new
#   cone, and a start cell that the change leaves without loads is removed, then its own drivers in
#   turn.
# - Every start cell is locked while the detailed placer puts the new ones into free sites near
#   their loads; a start cell that moves stops the ECO.
# - Each new register is an SDFH scan flop on the clock leaf of the nearest register of its own
#   clock, and goes into scan chain 0 or 4 after a flop whose clock arrives no earlier than its own.
# - Slew and capacitance misses go to the resizer, hold misses get the kit's hold buffer by hand;
#   a repair that touches a net outside the change stops the ECO.
# - Only the nets whose pins changed lose their wires. Every clock net outside the change is held as
#   fixed and the kept trunk wires are framed while the detailed router runs. Markers left after its
#   passes stop the ECO: no other net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set_propagated_clock [all_clocks]
set prefix eco_blank
set report_path $::env(REPORTS_DIR)/8_eco_blank.txt
close [open $report_path w]
# Each line is appended on its own, since a channel kept open did not last the session.
proc note {text} {
  set file [open $::report_path a]
  puts $file $text
  close $file
  utl::info FLW 970 $text
}
proc stop {text} {
  set file [open $::report_path a]
  puts $file "ERROR $text"
  close $file
  utl::error FLW 971 $text
}
note [format "Start: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# CHANGE
# Lines: endpoint new|changed REGISTER CELL D NET; cell NAME CELL PIN=NET ...; cut NET START_NET or
# cut NET flop:REGISTER. Nets are the copy's; a cut names the start net of equal function, or the
# register whose output it is.
set endpoints {}
set cells {}
set cuts {}
set file [open $::env(BMD_ECO_CHANGE)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    endpoint {
      if {[llength $words] != 6 || [lindex $words 4] ne "D" || [lindex $words 1] ni {new changed}} {
        stop "change: '$line' is no register endpoint."
      }
      lappend endpoints [lrange $words 1 end]
    }
    cell {
      set pins {}
      foreach pair [lrange $words 3 end] {
        if {![regexp {^(\w+)=(.+)$} $pair -> pin net]} {
          stop "change: '$pair' in '$line' is no PIN=NET."
        }
        dict set pins $pin $net
      }
      dict set cells [lindex $words 1] [list [lindex $words 2] $pins]
    }
    cut {
      if {[llength $words] != 3} {
        stop "change: '$line' is no cut."
      }
      dict set cuts [lindex $words 1] [lindex $words 2]
    }
    default {
      stop "change: '$line' is not understood."
    }
  }
}
close $file
if {![llength $endpoints]} {
  stop "change: no endpoint in $::env(BMD_ECO_CHANGE)."
}
note "Change: [llength $endpoints] register endpoints, [dict size $cells] cells, [dict size $cuts] cut points."

# SNAPSHOT
# Each start cell's master, place and status, and each signal net's pins, to tell the change from
# the rest afterwards.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc is_fill {inst} {
  return [string match "FILLER*" [[$inst getMaster] getName]]
}
set before {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set signal_wires [llength [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set net
}]]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# NETS
# A net of the copy is a start net where the change cuts it, the output of a register, or a new net.
proc find_start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}
proc find_start_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc register_output {name} {
  set inst [find_start_inst $name]
  if {$inst eq "NULL"} {
    stop "no register $name for a cut."
  }
  set qn [$inst findITerm QN]
  if {$qn eq "NULL"} {
    stop "$name ([[$inst getMaster] getName]) has no QN."
  }
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${::prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    $qn connect $net
  }
  return $net
}
set new_nets {}
proc copy_net {name} {
  if {[dict exists $::cuts $name]} {
    set match [dict get $::cuts $name]
    if {[string match "flop:*" $match]} {
      return [register_output [string range $match 5 end]]
    }
    set net [find_start_net $match]
    if {$net eq "NULL"} {
      stop "cut $name: start net $match not found."
    }
    return $net
  }
  if {[dict exists $::new_nets $name]} {
    return [$::block findNet [dict get $::new_nets $name]]
  }
  set new_name "${::prefix}_net_[dict size $::new_nets]"
  dict set ::new_nets $name $new_name
  return [odb::dbNet_create $::block $new_name]
}

# NEW REGISTERS
# The copy maps each register to DFFHQN; its scan twin SDFH of the same drive and flavour takes its
# place, as after release 1.1's floorplan. Its scan pins and clock are joined once it is placed.
set new_flops {}
set changed_flops {}
foreach endpoint $endpoints {
  lassign $endpoint kind name cell pin net
  if {$kind eq "new"} {
    if {[find_start_inst $name] ne "NULL"} {
      stop "$name is new in the change but stands in the start database."
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      stop "$name: $cell is no DFFHQN."
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master $name]
    lappend new_flops $inst
  } else {
    set inst [find_start_inst $name]
    if {$inst eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
      stop "$name: no scan register of that name in the start database."
    }
    lappend changed_flops $inst
  }
}

# NEW CELLS
set new_cells {}
dict for {name entry} $cells {
  lassign $entry cell pins
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    stop "$name: no master $cell."
  }
  set inst [odb::dbInst_create $block $master "${prefix}_[string trim $name _]"]
  if {$inst eq "NULL"} {
    stop "$name: cell ${prefix}_[string trim $name _] not created."
  }
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop "$name: $cell has no pin $pin."
    }
    $iterm connect [copy_net $net]
  }
  lappend new_cells $inst
}

# REGISTER INPUTS
# The old D nets of changed registers keep their drivers until the sweep below.
set old_d_nets {}
foreach endpoint $endpoints {
  lassign $endpoint kind name cell pin net
  set iterm [[find_start_inst $name] findITerm D]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_d_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [copy_net $net]
}
# A register's output that the change created is read in the cones (cut flop:NAME); a start
# register's output net stays as it is.

# SWEEP
# A start cell whose outputs feed nothing once the registers have their new inputs is removed, and
# then the drivers that it leaves without loads. Registers, clock gates, memories and ties that feed
# nothing are not expected: they stop the ECO.
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set removed {}
set queue $old_d_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} continue
  set inst [driver_inst $net]
  if {$inst eq ""} continue
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set outputs_used 1
    }
  }
  if {$outputs_used} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TIE|fakeram)} $master]} {
    stop "[$inst getName] ($master) feeds nothing once the change is made."
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
note "[llength $new_flops] new registers, [llength $new_cells] new cells, [llength $changed_flops] registers with a new input, [llength $removed] start cells removed."
foreach entry $removed {
  note "removed [lindex $entry 0] [lindex $entry 1]"
}

# PLACEMENT
# Each new cell starts at the mean of the start cells' pins on its nets, then of its neighbours'
# places, new cells included, for ten rounds; the detailed placer then puts it into the nearest
# free site with every start cell locked.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placing [concat $new_flops $new_cells]
set is_new {}
foreach inst $placing {
  dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
proc neighbour_places {inst with_new} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    # A net as wide as a fanout tree says little about where a cell belongs.
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      set fresh [dict exists $::is_new [$other_inst getName]]
      if {$fresh && (!$with_new || [$other_inst getPlacementStatus] eq "NONE")} continue
      lappend places [iterm_centre $other]
    }
  }
  return $places
}
proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
proc put_at {inst place} {
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(round([lindex $place 0] - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round([lindex $place 1] - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $placing {
    set places [neighbour_places $inst [expr {$round > 0}]]
    if {[llength $places]} {
      put_at $inst [mean_place $places]
    }
  }
}
foreach inst $placing {
  if {[$inst getPlacementStatus] eq "NONE"} {
    stop "[$inst getName] has no placed neighbour."
  }
}

proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells

# CLOCK
# Each new register hangs on the leaf net of the nearest start register of its clock in the copy:
# the register set's gated clock for u_regs, the ungated clock for the slot chain. The copy's
# netlist names that clock (BMD_ECO_COPY); its registers are found by name in the start database.
proc copy_clock_registers {} {
  set file [open $::env(BMD_ECO_COPY)]
  set text [read $file]
  close $file
  # Pins may sit on later lines: each register's CLK net is read in its instance text.
  set result {}
  foreach {all name body} [regexp -all -inline {DFFHQN\w+\s+(\\\S+|[\w$.\[\]]+)\s*\(([^;]*)\);} $text] {
    if {[regexp {\.CLK\s*\(\s*(\\\S+|[^\s)]+)\s*\)} $body -> net]} {
      dict set result [string trimleft $name \\] [string trimleft $net \\]
    }
  }
  return $result
}
set copy_clocks [copy_clock_registers]
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set new_sinks {}
foreach flop $new_flops {
  set name [$flop getName]
  if {![dict exists $copy_clocks $name]} {
    stop "$name: no clock in the copy's netlist."
  }
  set clock [dict get $copy_clocks $name]
  set here [centre_of $flop]
  set best ""
  dict for {other other_clock} $copy_clocks {
    if {$other_clock ne $clock || $other eq $name} continue
    # An unnamed register of the copy (_N_) may share its name with a gate of the start database.
    set inst [find_start_inst $other]
    if {$inst eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    set d [distance $here [centre_of $inst]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $inst $leaf]
    }
  }
  if {$best eq ""} {
    stop "$name: no start register on its clock $clock."
  }
  lassign $best d neighbour leaf
  [$flop findITerm CLK] connect $leaf
  dict set new_sinks $name [$leaf getName]
  note [format "%s: clock leaf %s of %s, %.2f um away." $name [$leaf getName] [$neighbour getName] [expr {double($d) / $dbu}]]
}

# SCAN
# The chains run from scan_in[k] through hold buffers and SI pins to scan_out[k]. Each new flop goes
# into one of chains 0 and 4, after a flop P whose clock arrives at FF no earlier than its own, and
# before P's successor, the one nearest by the path P, new flop, successor. The new flop's SI reads
# P's QN; the successor's scan path, hold buffers included, moves to the new flop's QN.
# The written SDC of the database no longer sources sign-off's SDC helper, which the constraints
# read for the registers' clock arrivals (constraints/jabugo_bmd.sdc).
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}
proc fast_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[dict exists $corners fast] && $iterm ne "" && $iterm ne "NULL"} {
        dict set arrivals [[$iterm getInst] getName] [expr {[dict get $corners fast] * 1e12}]
      }
    }
  }
  return $arrivals
}
# The scan load reached from a net: an SI pin, or the first buffer of a run of buffers that ends at
# one. Returns {iterm flop} or "".
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set found [scan_step [$out getNet]]
    if {$found ne ""} {
      return [list $iterm [lindex $found 1]]
    }
  }
  return ""
}
# A chain as a list of {flop, the pin on the previous flop's QN net that leads to its SI}.
proc scan_chain {index} {
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set step [scan_step $net]
    if {$step eq ""} break
    lassign $step entry flop
    lappend chain [list $flop $entry]
    set net [[$flop findITerm QN] getNet]
    if {[llength $chain] > 5000} {
      stop "scan chain $index does not end."
    }
  }
  return $chain
}
set chain_lengths {}
for {set index 0} {$index < 8} {incr index} {
  dict set chain_lengths $index [llength [scan_chain $index]]
}
note "Scan chains before: [dict values $chain_lengths]."
set arrivals [fast_arrivals]
set free_chains {}
dict for {index length} $chain_lengths {
  if {$length < [tcl::mathfunc::max {*}[dict values $chain_lengths]]} {
    lappend free_chains $index
  }
}
if {[llength $free_chains] != [llength $new_flops]} {
  stop "[llength $new_flops] new flops and chains [join $free_chains ,] shorter than the rest."
}
# Each flop, chain and insertion point, cheapest first; a flop and a chain are each taken once.
set options {}
foreach flop $new_flops {
  set name [$flop getName]
  if {![dict exists $arrivals $name]} {
    stop "$name: no clock arrival at FF."
  }
  set own [dict get $arrivals $name]
  set here [centre_of $flop]
  foreach index $free_chains {
    set chain [scan_chain $index]
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set p [lindex [lindex $chain $i] 0]
      set s [lindex [lindex $chain [expr {$i + 1}]] 0]
      if {[dict get $arrivals [$p getName]] < $own} continue
      set cost [expr {[distance [centre_of $p] $here] + [distance $here [centre_of $s]]
        - [distance [centre_of $p] [centre_of $s]]}]
      lappend options [list $cost $name $index $i]
    }
  }
}
set done_flops {}
set done_chains {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost name index i
  if {[dict exists $done_flops $name] || [dict exists $done_chains $index]} continue
  dict set done_flops $name 1
  dict set done_chains $index 1
  set flop [$block findInst $name]
  set chain [scan_chain $index]
  set p [lindex [lindex $chain $i] 0]
  lassign [lindex $chain [expr {$i + 1}]] s entry
  set p_out [[$p findITerm QN] getNet]
  set se [[$p findITerm SE] getNet]
  [$flop findITerm SE] connect $se
  [$flop findITerm SI] connect $p_out
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "${prefix}_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    [$flop findITerm QN] connect $out
  }
  $entry disconnect
  $entry connect $out
  note [format "%s: scan chain %d after %s (clock %.1f ps at FF, own %.1f ps), before %s; %.2f um more scan wire." \
    $name $index [$p getName] [dict get $arrivals [$p getName]] [dict get $arrivals $name] [$s getName] \
    [expr {double($cost) / $dbu}]]
}
for {set index 0} {$index < 8} {incr index} {
  dict set chain_lengths $index [llength [scan_chain $index]]
}
note "Scan chains after: [dict values $chain_lengths]."
foreach flop $new_flops {
  foreach pin {D SI SE CLK QN} {
    if {[[$flop findITerm $pin] getNet] eq "NULL"} {
      stop "[$flop getName]/$pin is not connected."
    }
  }
}

# CHANGED NETS
# Nets whose pins differ from the start's, and the nets of new cells.
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# REPAIR
# The new nets are estimated from placement, every other net keeps its extracted parasitics. The
# start database has no slew or capacitance miss and its worst hold is +9 ps at FF, so repair with
# a hold margin of 5 ps acts only where the change has made a miss. Each cell that repair adds must
# sit on a net of the change.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set scope [changed_nets]
note [format "Placed: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses; %d changed nets." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [dict size $scope]]
set before_repair [lmap inst [$block getInsts] {$inst getName}]
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  repair_design -verbose
}
# HOLD
# The resizer left the one miss of run 26's first ECO (-24.3 ps at the scan input after u_slot_chain.blank_q,
# fed through the hold buffers that served its old predecessor) unrepaired with RSZ-0064, so hold is
# mended here by hand: the kit's hold buffer HB4xp67, about 35 ps at FF, goes ahead of each endpoint
# under the margin, one a round, as long as the endpoint's net is a net of the change. An endpoint
# under the margin on a net outside the change stops the ECO. The buffers are named hold* as
# repair names its own, which make hold-buffers counts.
set hold_margin 5
set hold_master [$db findMaster HB4xp67_ASAP7_75t_R]
set hold_index 0
proc hold_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    lappend pins [list [get_full_name $pin] [get_property $path slack] [sta::sta_to_db_pin $pin]]
  }
  return $pins
}
for {set round 1} {$round <= 6} {incr round} {
  set misses [hold_misses $hold_margin]
  if {![llength $misses]} break
  foreach miss $misses {
    lassign $miss name slack iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      stop [format "hold %.2f ps at %s, which is no cell pin." $slack $name]
    }
    set net [$iterm getNet]
    if {![dict exists $scope [$net getName]] && [dict exists $pins_before [$net getName]]} {
      stop [format "hold %.2f ps at %s, on %s outside the change." $slack $name [$net getName]]
    }
    set buffer [odb::dbInst_create $block $hold_master "hold_${prefix}_$hold_index"]
    set buffer_net [odb::dbNet_create $block "hold_${prefix}_net_$hold_index"]
    incr hold_index
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    put_at $buffer [iterm_centre $iterm]
    dict set is_new [$buffer getName] 1
    note [format "hold %.2f ps at %s: %s ahead of it." $slack $name [$buffer getName]]
  }
  place_new_cells
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
  }
}
if {[llength [hold_misses $hold_margin]]} {
  stop "hold under $hold_margin ps after six rounds of hold buffers."
}
set known {}
foreach name $before_repair {
  dict set known $name 1
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  lappend repair_cells $inst
  set on_change 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      # The repair cell's input net is a net of the change, or one that repair itself made.
      if {[dict exists $scope [$net getName]] || ![dict exists $pins_before [$net getName]]} {
        set on_change 1
      }
    }
  }
  if {!$on_change} {
    stop "repair added [$inst getName] ([[$inst getMaster] getName]) outside the change."
  }
  dict set is_new [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    stop "repair resized start cell $name."
  }
}
note "Repair: [llength $repair_cells] cells added ([join [lmap inst $repair_cells {[$inst getMaster] getName}] {, }])."
place_new_cells
note [format "Repaired: setup %.2f ps, hold %.2f ps, %d slew and %d capacitance misses." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# NO START CELL MOVES
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  stop "[llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}
set added [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst getName
}]
note "Cells added: [llength $added]; start cells removed: [llength $removed]; start cells moved: 0."
foreach inst [concat $new_flops $new_cells $repair_cells] {
  lassign [$inst getLocation] x y
  note [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# WIRES
set reroute [changed_nets]
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "Nets to route: [dict size $reroute]; wires taken out: $destroyed of $signal_wires."
foreach name [lsort [dict keys $reroute]] {
  note "net $name"
}
global_route -end_incremental

# ROUTE
# With BMD_ECO_ROUTE=special the change is routed in sessions of their own, in which every other
# net is special wiring (eco/special_route.tcl, a probe that is not part of the release).
if {[info exists ::env(BMD_ECO_ROUTE)] && $::env(BMD_ECO_ROUTE) eq "special"} {
  source [file join [file dirname [file normalize [info script]]] special_route.tcl]
} else {
  # Detailed routing can stop with DRT-1231 on a pin of a net outside the change, since it finds new
  # access points beside new cells; that net's wire is taken out, logged, and routing runs again.
  proc route_change {passes} {
    detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_blank_drc.rpt -verbose 1 -droute_end_iter $passes
  }
  proc markers {} {
    set file [open $::env(REPORTS_DIR)/8_eco_blank_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
  }
  source [file join [file dirname [file normalize [info script]]] .. flow trunk_frames.tcl]

  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $reroute [$net getName]]} {
      $net setWireType FIXED
      lappend held [$net getName]
    }
  }
  set frames [trunk_frames $reroute]
  note "[llength $held] clock nets held as fixed, [llength $frames] frame blockages around the kept trunk wires."
  set route_log $::env(LOG_DIR)/8_eco_blank_route.log
  set extra {}
  for {set attempt 1} {1} {incr attempt} {
    file delete $route_log
    if {![catch {tee -file $route_log [list route_change 12]} message]} break
    set file [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$attempt == 3 || ![llength $pins]} {
      stop "detailed routing: $message"
    }
    foreach {line name} $pins {
      set net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
      dict set extra [$net getName] 1
      note "$name has no access point: [$net getName] is routed again."
    }
  }
  foreach name $held {
    [$block findNet $name] setWireType ROUTED
  }
  set left [markers]
  if {$left} {
    stop "$left routing markers left after 12 passes (8_eco_blank_drc.rpt)."
  }
  if {[check_antennas]} {
    repair_antennas
    tee -file $route_log [list route_change 12]
    if {[markers]} {
      stop "[markers] routing markers left after the antenna repair."
    }
  }
  foreach frame $frames {
    odb::dbObstruction_destroy $frame
  }
  note "Routed: [dict size $reroute] nets of the change and [dict size $extra] more for pin access; $destroyed wires taken out in all."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
