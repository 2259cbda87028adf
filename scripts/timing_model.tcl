suppress_msg 1212
foreach name {BMD_CORNER BMD_NETLIST BMD_MODEL BMD_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(BMD_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]

# One corner a session, because with several loaded every view gets the slow clock-to-output.
source $project/scripts/corner_libraries.tcl
read_corner_libraries $corner
read_verilog $::env(BMD_NETLIST)
link_design jabugo_bmd

set spef [expr {[info exists ::env(BMD_SPEF)] ? $::env(BMD_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}

# The driving cell would be counted into every arc of the view, and the chip adds its own driver
# again, so the constraints are read with set_driving_cell turned off. Their output loads are left
# out too, since OpenSTA keeps the load that it first reduced a port net's parasitics with, and the
# base view would count it twice.
set ::SIGNOFF_MODE func
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load port_load
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]
rename set_load {}
rename port_load set_load

# SCAN ENABLE
# The func constraints hold scan_en at 0, which leaves it without arcs, so it is released here and the
# view carries its setup and hold checks for the switch between shift and capture. The other ports
# time the same in func and shift. A session of mode shift is no substitute, because with scan_en at 1
# OpenSTA turns off the kit clock gate's rising CLK to GCLK arc, and the registers behind the gates
# (scan_out[7]'s among them) lose their clock.
unset_case_analysis [get_ports scan_en]

# BASE VIEW
# write_timing_model leaves the derates out and gives every arc its late value, hold checks at the
# chip included. Its arcs are kept as the base, and the figures below move them to the derated late
# and early values.
write_timing_model -library_name jabugo_bmd_$corner -cell_name jabugo_bmd $::env(BMD_MODEL)

# PORT TIMING
# Inputs are launched and outputs captured at the clock edge with no latency, so that the slacks at
# a port give its check margins and its clock-to-output delays.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk rst_n}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

proc figure {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc input_margins {inputs} {
  set margins [dict create]
  foreach port $inputs {
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {[figure $setup]} {
        dict set margins "[get_full_name $port] setup $edge" [expr {$::period - $setup}]
      }
      if {[figure $hold]} {
        dict set margins "[get_full_name $port] hold $edge" [expr {-$hold}]
      }
    }
  }
  return $margins
}

set file [open $::env(BMD_FIGURES) w]

# CLOCK TO OUTPUT
# Late and early delays with the derates of sign-off, at each load of the view's table.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
puts $file "loads $loads"
set delays [dict create]
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  if {$spef ne ""} {
    read_spef $spef
  }
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {[figure $late] && [figure $early]} {
        dict lappend delays "[get_full_name $port] late $edge" [expr {$period - $late}]
        dict lappend delays "[get_full_name $port] early $edge" $early
      }
    }
  }
}
dict for {key values} $delays {
  if {[llength $values] != [llength $loads]} {
    puts "FAIL $key has [llength $values] delays for [llength $loads] loads"
    exit 1
  }
  puts $file "output $key [join [lmap value $values {format %.4f $value}]]"
}

# CHECK MARGINS
# With the derates of sign-off at each input transition of the view's tables, since the cells behind a
# chained input slow down with the neighbour's slew (about 40 ps at SS). Then without derates at an
# ideal transition, which must give the base view's own margins.
set slews {5 10 20 40 80 160}
puts $file "slews $slews"
set derated [dict create]
foreach slew $slews {
  set_input_transition $slew $inputs
  dict for {key value} [input_margins $inputs] {
    dict lappend derated $key $value
  }
}
set_input_transition 0 $inputs
unset_timing_derate
set plain [input_margins $inputs]
dict for {key values} $derated {
  if {[llength $values] != [llength $slews]} {
    puts "FAIL $key has [llength $values] margins for [llength $slews] transitions"
    exit 1
  }
  if {![dict exists $plain $key]} {
    puts "FAIL $key has no margin without derates"
    exit 1
  }
  puts $file [format "input %s %.4f %s" $key [dict get $plain $key] [join [lmap value $values {format %.4f $value}]]]
}
close $file
puts "view at $corner written to $::env(BMD_MODEL), port figures to $::env(BMD_FIGURES)"
