# Routes release 1.2's change in sessions of their own, in which every other routed net is special
# wiring that the detailed router can neither move nor rip up. Sourced by eco/blank_eco.tcl with
# BMD_ECO_ROUTE=special; a probe that is not part of the release.
source [file join [file dirname [file normalize [info script]]] wire_copy.tcl]
set extra {}

# KEPT WIRES ON NEW CELLS
# Fixed wiring against a fixed cell is no concern of the detailed router, so a kept shape that meets
# a new cell on a layer of the cell's own (M1, V1 and M2 in the flops) would stay as a short. Such
# nets are routed with the change. A kept M2 wire across a new flop first showed as shorts in
# sign-off's lvs.
set tech [$db getTech]
set clearance [tcl::mathfunc::max [[$tech findLayer M1] getSpacing] [[$tech findLayer M2] getSpacing]]
set cell_boxes {}
foreach name $added {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    stop "$name: orientation $orient."
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend cell_boxes [list [$box getTechLayer] [expr {$x + $x0 - $clearance}] [expr {$y + $y0 - $clearance}] \
      [expr {$x + $x1 + $clearance}] [expr {$y + $y1 + $clearance}]]
  }
}
set near [list [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 1}]] \
  [tcl::mathfunc::min {*}[lmap box $cell_boxes {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 3}]] \
  [tcl::mathfunc::max {*}[lmap box $cell_boxes {lindex $box 4}]]]
proc meets_new_cell {shape layers} {
  foreach cell_box $::cell_boxes {
    lassign $cell_box layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} continue
  $paths begin [$net getWire]
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      lassign $near x0 y0 x1 y1
      if {[$shape xMin] >= $x1 || [$shape xMax] <= $x0 || [$shape yMin] >= $y1 || [$shape yMax] <= $y0} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        foreach box [$via getBoxes] {
          lappend layers [$box getTechLayer]
        }
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {[meets_new_cell $shape $layers]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
    dict set reroute [$net getName] 1
    dict set extra [$net getName] 1
    note "[$net getName] is routed again: a kept wire meets a new cell."
  }
}

# ROUNDS
# The router's checker does not weigh a special wire's corners, so each round's result is spliced
# in here and checked as plain wiring in a session of its own (eco/check_change.tcl). A marker
# between a changed net and a kept one becomes a keep-out box for the next round's routing; a kept
# net that the router meets in a marker of its own, or whose pin loses its access point beside a
# new cell, is routed with the change.
set script_dir [file dirname [file normalize [info script]]]
set route_dir $::env(RESULTS_DIR)/8_eco_route
file mkdir $route_dir
set keepouts {}
proc marker_blocks {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set markers [lmap span [regexp -all -inline -indices -line {^\s*violation type:.*$} $text] {lindex $span 0}]
  set result {}
  if {![llength $markers]} {
    return {}
  }
  foreach start $markers end [concat [lrange $markers 1 end] [string length $text]] {
    set entry [string range $text $start [expr {$end - 1}]]
    if {![regexp {violation type:[ \t]*([^\n]*)} $entry -> type]
        || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $entry -> x0 y0 x1 y1 layer]} {
      stop "marker not understood in $path: $entry"
    }
    regexp -line {srcs:(.*)$} $entry -> sources
    lappend result [list [string trim $type] [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {set name}] \
      [regexp -all {inst:} $sources] $layer $x0 $y0 $x1 $y1]
  }
  return $result
}
proc run_session {script log args} {
  return [catch {exec env {*}$args $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::script_dir $script] >& $log} ::session_message]
}
for {set round 1} {1} {incr round} {
  if {$round > 4} {
    stop "routing markers left after four rounds."
  }
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $route_dir/nets.txt w]
  puts $file [join [lsort [dict keys $reroute]] "\n"]
  close $file
  set file [open $route_dir/keepouts.txt w]
  puts $file [join $keepouts "\n"]
  close $file
  write_def $route_dir/change.def
  set route_log $::env(LOG_DIR)/8_eco_blank_route_$round.log
  set failed [run_session route_change.tcl $route_log BMD_ROUTE_DEF=$route_dir/change.def \
    BMD_ROUTE_NETS=$route_dir/nets.txt BMD_ROUTE_KEEPOUTS=$route_dir/keepouts.txt \
    BMD_ROUTE_WIRES=$route_dir/wires.txt BMD_ROUTE_DRC=$route_dir/route_$round.rpt]
  set release {}
  if {$failed} {
    set file [open $route_log]
    set log [read $file]
    close $file
    foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
      if {![dict exists $reroute [$net getName]]} {
        dict set release [$net getName] "$name has no access point"
      }
    }
    if {![llength $release]} {
      stop "routing session $round failed ($route_log): $::session_message"
    }
    note "Round $round: pins without access point."
  } else {
    set markers [marker_blocks $route_dir/route_$round.rpt]
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $reroute $name]} {
          dict set release $name "in a marker of the router"
        }
      }
    }
    if {[llength $markers] && ![llength $release]} {
      stop "[llength $markers] routing markers among the change's own nets after round $round (route_$round.rpt)."
    }
  }
  if {![llength $release]} {
    # SPLICE AND CHECK
    set file [open $route_dir/wires.txt]
    set routed [text_to_wires $block [read $file]]
    close $file
    if {[llength $routed] != [dict size $reroute]} {
      stop "[llength $routed] wires read back for [dict size $reroute] nets."
    }
    set x0 [set y0 [set x1 [set y1 ""]]]
    foreach name $routed {
      foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
        set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
        set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
        set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
      }
    }
    set margin [expr {2 * $dbu}]
    write_def $route_dir/check.def
    if {[run_session check_change.tcl $::env(LOG_DIR)/8_eco_blank_check_$round.log BMD_CHECK_DEF=$route_dir/check.def \
        "BMD_CHECK_BOX=[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]" \
        BMD_CHECK_DRC=$route_dir/check_$round.rpt]} {
      stop "check session $round failed: $::session_message"
    }
    set new_keepouts 0
    set change_markers 0
    foreach marker [marker_blocks $route_dir/check_$round.rpt] {
      lassign $marker type nets insts layer mx0 my0 mx1 my1
      set changed [llength [lmap name $nets {if {![dict exists $reroute $name]} continue; set name}]]
      if {!$changed} continue
      incr change_markers
      if {$changed == [llength $nets] && !$insts} {
        stop "$type on $layer among the change's own nets after round $round (check_$round.rpt)."
      }
      # The box reaches the corner spacing past the marker, so the next route keeps clear of the kept shape
      set reach 0.04
      lappend keepouts [list $layer [expr {round(($mx0 - $reach) * $dbu)}] [expr {round(($my0 - $reach) * $dbu)}] \
        [expr {round(($mx1 + $reach) * $dbu)}] [expr {round(($my1 + $reach) * $dbu)}]]
      incr new_keepouts
    }
    note "Round $round: [dict size $reroute] nets routed, $change_markers markers on them in the check, $new_keepouts keep-out boxes added."
    if {!$change_markers} break
    continue
  }
  dict for {name reason} $release {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    dict set reroute $name 1
    dict set extra $name 1
    note "$name is routed again: $reason."
  }
}
if {[check_antennas]} {
  stop "antenna violations on the routed change: a repair would route kept nets again."
}
note "Routed: [dict size $reroute] nets of the change, [dict size $extra] of them kept nets that routing needed, in $round rounds with [llength $keepouts] keep-out boxes; $destroyed wires taken out in all."

