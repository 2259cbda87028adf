# Routes the nets of an ECO change in a session of its own, in which every other routed net is a
# special net whose wires are fixed shapes, so that the detailed router can neither move nor rip them.
# The design is read from a DEF.
# The change's wires go to BMD_ROUTE_WIRES in the form that eco/wire_copy.tcl reads.
source [file join [file dirname [file normalize [info script]]] wire_copy.tcl]
read_session BMD_ROUTE_DEF {BMD_ROUTE_NETS BMD_ROUTE_WIRES BMD_ROUTE_DRC}
set block [ord::get_db_block]
set file [open $::env(BMD_ROUTE_NETS)]
set route {}
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    puts "ERROR no net $name to route"
    exit 1
  }
  dict set route $name 1
}
close $file

# KEEP-OUT BOXES
if {[info exists ::env(BMD_ROUTE_KEEPOUTS)]} {
  set file [open $::env(BMD_ROUTE_KEEPOUTS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  }
  close $file
}

# HELD NETS
source [file join [file dirname [file normalize [info script]]] .. flow trunk_frames.tcl]
set frames [trunk_frames $route]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] eq "NULL"} continue
  incr shapes [wire_to_special $net]
  incr held
}
puts [format "route_change: %d nets to route, %d nets held as special with %d shapes, %d frame blockages" \
  [dict size $route] $held $shapes [llength $frames]]

# ROUTE
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
detailed_route -output_drc $::env(BMD_ROUTE_DRC) -verbose 1 -droute_end_iter 12

# WIRES
set out [open $::env(BMD_ROUTE_WIRES) w]
foreach name [lsort [dict keys $route]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "ERROR $name has no wire after routing"
    exit 1
  }
  puts $out [wire_text $net]
}
close $out
