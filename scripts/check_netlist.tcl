foreach name {BMD_CORNER BMD_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(BMD_NETLIST)]} {
  puts "FAIL cannot read $::env(BMD_NETLIST)"
  exit 1
}
set corner $::env(BMD_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]

suppress_msg 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries $corner
unsuppress_msg 1212
read_verilog $::env(BMD_NETLIST)
if {[catch {link_design jabugo_bmd} message]} {
  puts "FAIL $corner: link_design jabugo_bmd: $message"
  exit 1
}

# CELLS WITHOUT A LIBERTY VIEW
set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

set unlinked {}
set instances 0
set macros {fakeram7_128x64 0 fakeram7_64x256 0}
foreach instance [sta::network_leaf_instances] {
  incr instances
  set cell [$instance cell]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[sta::get_full_name $instance] ([sta::get_name $cell])"
  } elseif {[dict exists $macros [sta::get_name $cell]]} {
    dict incr macros [sta::get_name $cell]
  }
}

verdict [expr {$instances > 0 && ![llength $unlinked]}] \
  "$corner: $instances cells, [llength $unlinked] without a Liberty cell [join [lrange $unlinked 0 2] {, }]"
verdict [expr {$macros eq {fakeram7_128x64 8 fakeram7_64x256 2}}] "$corner: fakeram instances $macros (8 and 2)"
exit [expr {$failures ? 1 : 0}]
