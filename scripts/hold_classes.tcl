foreach name {BMD_ODB BMD_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]

# DESIGN AT FF
suppress_message STA 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries FF
read_db $::env(BMD_ODB)
if {[info exists ::env(BMD_SPEF)] && $::env(BMD_SPEF) ne ""} {
  read_spef $::env(BMD_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::SIGNOFF_MODE $::env(BMD_MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS UNDER THE MARGIN
# Classes: scan input of a flop, macro input, flop fed from a chained port, from another port, and
# the rest. The margin is the ECO's, 10 ps.
set margin [expr {[info exists ::env(BMD_MARGIN)] ? $::env(BMD_MARGIN) : 10}]
set classes [dict create]
foreach class {scan macro chained port functional} {
  dict set classes $class {}
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {[string match "*/SI" $end]} {
    set class scan
  } elseif {$pin ne "" && $pin ne "NULL" && [[[$pin getInst] getMaster] isBlock]} {
    set class macro
  } elseif {[llength [get_ports -quiet $start]]} {
    set class [expr {[regexp {^(halo|slot)_} $start] ? "chained" : "port"}]
  } else {
    set class functional
  }
  dict lappend classes $class [get_property $path slack]
}
dict for {class slacks} $classes {
  set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
  puts [format "%s %-10s %5d endpoints under %s ps, %5d under 0, worst %s" $::env(BMD_MODE) $class \
    [llength $slacks] $margin $negative \
    [expr {[llength $slacks] ? [format "%.2f ps" [tcl::mathfunc::min {*}$slacks]] : "-"}]]
}
