# CLOCK SPLITS AFTER GLOBAL ROUTING
# Sign-off holds register clock pins to 60 ps at TT. At the tree stage the placement parasitics
# read the worst leaf at 43.7 ps at SS, the global router's parasitics read it at 66.0 ps, and
# routed it read 67.0 ps (clknet_leaf_38 of the south tap in run 19, whose 30 registers lie in four
# groups up to 47 um apart). The global router's parasitics are therefore the first that show
# which clock nets are slow, and the splits are made here, before detailed routing, rather than
# on the routed database, where routing the few nets they change took 15.4 of the ECO's 43.2
# minutes in run 22. The limit is 50 ps at SS against the ECO's 56 ps on extracted wires, since
# clock_north_tap_net read 52.1 ps here and 61.5 ps routed in run 19.
source [file join [file dirname [info script]] clock_split.tcl]

set clock_split_limit 50
global_route -start_incremental
set slow [slow_clock_loads $clock_split_limit]
set leaves [widen_upper_clock_nets $slow clock_trunk]
set copies [split_clock_loads $leaves clock_route_split]

# Only the copies move in legalisation: every other cell is locked around it.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_route_split_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_split.rpt
estimate_parasitics -global_routing
utl::info FLW 958 "[dict size $slow] slow clock nets after global routing: [expr {[dict size $slow] - [dict size $leaves]}] at the trunk rule, $copies split."
slow_clock_loads $clock_split_limit
