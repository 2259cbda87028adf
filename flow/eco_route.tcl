# ECO ROUTING, ONE ROUTING A SESSION
# Routes 7_eco_route.odb, which eco.tcl writes with the wires of the nets that its repair changed
# taken out and the global router's guides in place. The Makefile runs this script again while
# 7_eco_route.odb stands, at most six times, and each session routes once: the detailed router
# keeps its own copy of the design for the rest of a session (ECO ROUTE in eco.tcl).
#
# A session that routes the changed nets:
#   - holds every clock net that keeps its wire as fixed and frames the kept trunk wires
#     (trunk_frames.tcl), so that mending a marker cannot move them;
#   - on DRT-1231 (a pin without an access point, which can name a pin of an untouched net, since
#     the router finds new access points for cells whose neighbours kept theirs) takes out the wires
#     of the nets that it names and writes 7_eco_route.odb again for the next session;
#   - with markers left after its passes, takes out the wires of every net that a marker names,
#     clock nets included, and writes 7_eco_route.odb again, so that the next session routes those
#     nets with the changed ones and holds only the other clock nets; markers left after that
#     second round take out every signal wire, for a full reroute in the session after.
# A session that finds no signal wire routes everything, and stops on any marker that it leaves.
# A clean routing goes on to antenna repair and fill, writes 6_1_fill.odb and 7_eco_changed, and
# removes 7_eco_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco_route.odb 6_final.sdc
set block [ord::get_db_block]
set pass $::env(BMD_ECO_PASS)
set route_odb $::env(RESULTS_DIR)/7_eco_route.odb
# Each session keeps its own marker report and router log, numbered from 1 in the pass.
for {set session 1} {[file exists $::env(LOG_DIR)/7_eco_${pass}_route_$session.log]} {incr session} {}
set drc_report $::env(REPORTS_DIR)/7_eco_${pass}_drc_$session.rpt
set route_log $::env(LOG_DIR)/7_eco_${pass}_route_$session.log

proc routable {net} {
  return [expr {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# Nets with two pins or more, and how many of them keep a wire.
set nets [lmap net [$block getNets] {
  if {![routable $net]} continue
  set net
}]
set kept [lmap net $nets {
  if {[$net getWire] eq "NULL"} continue
  set net
}]
set full [expr {[llength $kept] == 0}]
utl::info FLW 970 [format "%d of %d signal nets keep their wires: %s." [llength $kept] [llength $nets] \
  [expr {$full ? "full routing" : "routing the changed nets"}]]

# Twelve passes when routing the changed nets: the three that route them and nine that mend
# markers, where a full route of this block ended with none after its seventh.
set args [list -output_drc $drc_report -verbose 1]
if {!$full} {
  lappend args -droute_end_iter 12
}

source [file join [file dirname [info script]] trunk_frames.tcl]
set held {}
set frames {}
if {!$full} {
  set changed {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      dict set changed [$net getName] 1
    }
  }
  foreach net $kept {
    if {[$net getSigType] eq "CLOCK"} {
      $net setWireType FIXED
      lappend held $net
    }
  }
  utl::info FLW 956 "[llength $held] clock nets held as fixed while the changed nets route."
  set frames [trunk_frames $changed]
  utl::info FLW 957 "[llength $frames] frame blockages around the kept trunk wires."
}

proc release_held {} {
  foreach net $::held {
    $net setWireType ROUTED
  }
  foreach frame $::frames {
    odb::dbObstruction_destroy $frame
  }
  set ::held {}
  set ::frames {}
}

file delete $drc_report
if {[catch {tee -file $route_log [list detailed_route {*}$args]} message]} {
  set file [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$full || ![llength $pins]} {
    utl::error FLW 971 "ECO routing stopped: $message"
  }
  release_held
  foreach {line name} $pins {
    set inst [$block findInst [file dirname $name]]
    set net [[$inst findITerm [file tail $name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 939 "$name has no access point, [$net getName] is routed again in the next session."
  }
  orfs_write_db $route_odb
  exit
}

if {![file exists $drc_report]} {
  utl::error FLW 972 "The detailed router wrote no marker report $drc_report."
}
set file [open $drc_report]
set report [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $report]
release_held
utl::info FLW 947 "ECO routing ([expr {$full ? "full" : "changed nets"}]) ended with $markers markers."
set round_file $::env(RESULTS_DIR)/7_eco_${pass}_marker_round
if {$markers && !$full && ![file exists $round_file]} {
  # The nets that the markers name, as the report writes them (net:NAME), which is the database's
  # name with its brackets escaped (run 40 stopped here when the escapes were taken off first).
  set names {}
  foreach line [regexp -all -inline -line {^\s*srcs:.*$} $report] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  set destroyed {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 974 "A marker names the net $name, which the database does not hold."
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
  if {![llength $destroyed]} {
    utl::error FLW 975 "$markers markers name no net with a wire to take out ($drc_report)."
  }
  close [open $round_file w]
  utl::warn FLW 976 "$markers markers left after 12 passes; the wires of [llength $destroyed] nets that they name are taken out for the next session: [join $destroyed {, }]."
  orfs_write_db $route_odb
  exit
}
if {$markers} {
  if {$full} {
    utl::error FLW 973 "$markers markers left after a full reroute ($drc_report)."
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::warn FLW 948 "$markers markers left after 12 passes, $destroyed signal wires taken out for a full reroute in the next session."
  orfs_write_db $route_odb
  exit
}

repair_antennas
if {[check_antennas]} {
  detailed_route {*}$args
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers} {
    utl::error FLW 973 "$markers markers left after the antenna repair's routing ($drc_report)."
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
close [open $::env(RESULTS_DIR)/7_eco_changed w]
file delete $route_odb $round_file
