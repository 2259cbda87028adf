foreach name {BMD_ODB BMD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]

# HOLD SLACK OF EVERY ENDPOINT AT FF
# The constraints are read as the flow reads them, with scan_en free, so that one slack covers the
# functional and the shift paths. Placement parasitics unless BMD_SPEF names extracted ones. One line
# an endpoint: its name, its class (as in hold_classes.tcl) and its slack in ps.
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
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]

set limit [expr {[info exists ::env(BMD_LIMIT)] ? $::env(BMD_LIMIT) : 60}]
set output [open $::env(BMD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $limit] {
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
  puts $output [format "%s %s %.2f" $end $class [get_property $path slack]]
  incr count
}
close $output
puts "$count endpoints under $limit ps written to $::env(BMD_OUT)"
