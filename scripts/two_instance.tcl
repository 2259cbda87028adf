proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

suppress_msg 1212
set corner [input BMD_CORNER]
set view [input BMD_VIEW]
set results [input BMD_RESULTS]
set project [file dirname [file dirname [file normalize [info script]]]]

# DESIGN
# Flat: two copies of the netlist, each with its own SPEF. Model: two instances of the Liberty view,
# late for setup and early for hold.
if {$view eq "flat"} {
  source $project/scripts/corner_libraries.tcl
  read_corner_libraries $corner
  read_verilog [input BMD_NETLIST]
} else {
  read_liberty -max [input BMD_MODEL]
  read_liberty -min [input BMD_MODEL_EARLY]
}
read_verilog $project/tests/two_instance/jabugo_pair.v
link_design jabugo_pair

# PARASITICS
# The chained nets come from the channel SPEF, which joins both copies' port nets across the channel.
# Without extraction the channel is 10 um of M4 at 0.19 fF/um, and its resistance is left out.
set channel [get_nets {halo_we_* halo_ew_* slot_we_*}]
if {$view eq "flat" && [info exists ::env(BMD_SPEF)] && $::env(BMD_SPEF) ne ""} {
  foreach instance {west east} {
    read_spef -path $instance $::env(BMD_SPEF)
  }
  read_spef [input BMD_CHANNEL_SPEF]
  report_parasitic_annotation
} else {
  set_load 1.9 $channel
}

# CLOCK
# One clock reaches both clk pins. The east copy's source latency is moved by the skew under test.
create_clock -name clk -period 893 [get_ports {clk_west clk_east}]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The views' arcs already carry the block's derates, so with views only the channel is derated.
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "flat"} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
}

# CHAINED PATHS
# Setup is judged with the two clocks 75 ps apart and hold with 100 ps, each way round.
set worst [dict create]
foreach {check side skews} {setup max {75 -75} hold min {100 -100}} {
  foreach skew $skews {
    set_clock_latency -source $skew [get_ports clk_east]
    foreach net $channel {
      # OpenSTA finds no path through a net of the top, so each is timed through its receiving pin.
      set name [get_full_name $net]
      set receiver [get_pins -of_objects $net -filter "direction == input"]
      set ends [find_timing_paths -through $receiver -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        puts "FAIL no $check path through $name"
        exit 1
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![dict exists $worst $name $check] || $slack < [lindex [dict get $worst $name $check] 0]} {
        set from [get_full_name [get_property $end startpoint]]
        set to [get_full_name [get_property $end endpoint]]
        dict set worst $name $check [list $slack $skew $from $to]
      }
    }
  }
}

set file [open $results w]
dict for {name checks} $worst {
  dict for {check figures} $checks {
    puts $file [list $name $check {*}$figures]
  }
}
close $file
puts "[dict size $worst] chained nets timed at $corner ($view), written to $results"
if {$view eq "flat"} {
  exit 0
}

# FLAT AGAINST VIEW
set flat [dict create]
set file [open [input BMD_FLAT]]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 6 || ![string is double [lindex $line 2]]} {
    puts "FAIL unparsed line in $::env(BMD_FLAT): $line"
    exit 1
  }
  dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $file

set failures 0
puts [format "%-18s %11s %11s %6s %11s %11s %6s" net "setup flat" "setup view" diff "hold flat" "hold view" diff]
dict for {name checks} $worst {
  set row [format "%-18s" $name]
  set faults {}
  foreach check {setup hold} {
    if {![dict exists $flat $name $check]} {
      puts "FAIL $name has no flat $check slack"
      exit 1
    }
    set flat_slack [dict get $flat $name $check]
    set view_slack [lindex [dict get $checks $check] 0]
    set difference [expr {$view_slack - $flat_slack}]
    if {$flat_slack < 0} {
      lappend faults "$check slack"
    }
    if {abs($difference) > 10} {
      lappend faults "$check view"
    }
    append row [format " %11.2f %11.2f %6.2f" $flat_slack $view_slack $difference]
  }
  puts "$row  [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]"
  incr failures [expr {[llength $faults] > 0}]
}
puts "Slack in ps: flat timing and the view at $corner, setup with 75 ps and hold with 100 ps between the clocks."
puts "A path passes with no negative flat slack and the view within 10 ps of flat timing."
if {$failures} {
  puts "FAIL $failures of [dict size $worst] chained nets at $corner"
  exit 1
}
puts "PASS [dict size $worst] chained nets at $corner"
