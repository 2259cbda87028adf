foreach name {BMD_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]

# DESIGN AT FF, MODE FUNC
# The kit's scan flops keep their SI hold check in either mode, and func leaves the clock gates as
# they are built, so every leaf has its arrival.
suppress_message STA 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries FF
read_db $::env(BMD_ODB)
if {[info exists ::env(BMD_SPEF)] && $::env(BMD_SPEF) ne ""} {
  read_spef $::env(BMD_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set target [expr {[info exists ::env(BMD_TARGET)] ? $::env(BMD_TARGET) : 13}]

# CLOCK ARRIVALS
# Midway between early and late arrival at each register clock pin, in ps.
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    dict set arrival [[$iterm getInst] getName] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# SCAN INPUTS
# Each scan input is followed back through the hold buffers (named hold*) to the first other cell.
# Its hold slack less the delay from that cell's output to the scan input is the slack without the
# buffers (the direct wire is not added back, so it reads up to a few ps low). Adding the clock skew
# from launch to capture gives the slack the pair would have on one leaf.
set rows {}
set unparsed 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  set buffers 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "hold*" [[$driver getInst] getName]]} break
    incr buffers
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  set capture [$inst getName]
  set path [find_timing_paths -path_delay min -to [get_pins $capture/SI] -group_path_count 1]
  set from_port [expr {$net ne "NULL" && $driver eq "NULL" && [llength [$net getBTerms]]}]
  if {($driver eq "NULL" && !$from_port) || $path eq ""} {
    incr unparsed
    continue
  }
  set slack [get_property $path slack]
  set source_arrival ""
  if {$from_port} {
    set source_arrival [get_property [lindex [get_property $path points] 0] arrival]
  } else {
    foreach point [get_property $path points] {
      set point_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$point_pin ne "" && $point_pin ne "NULL" && [$point_pin getInst] eq [$driver getInst]
          && [[$point_pin getMTerm] getName] eq [[$driver getMTerm] getName]} {
        set source_arrival [get_property $point arrival]
      }
    }
  }

  set end_arrival [get_property [lindex [get_property $path points] end] arrival]
  if {$source_arrival eq ""} {
    incr unparsed
    continue
  }
  set chain_delay [expr {$end_arrival - $source_arrival}]
  if {!$from_port && [string match "SDFH*" [[[$driver getInst] getMaster] getName]]} {
    set launch [$driver getInst]
    set skew [expr {[dict get $arrival $capture] - [dict get $arrival [$launch getName]]}]
    set same [expr {[leaf_of $launch] eq [leaf_of $inst]}]
    set kind [expr {$same ? "leaf" : "cross"}]
  } else {
    set skew 0.0
    set kind "port"
  }
  lappend rows [list $capture $kind $buffers $slack $chain_delay $skew]
}
if {$unparsed} {
  puts "FAIL $unparsed scan inputs without a timed path or a driver"
  exit 1
}

# CLASSES
# cross-skew: launch and capture on different leaves, and the pair on one leaf would meet the
#   target (the skew makes the miss);
# cross-own, leaf: the pair misses the target with the skew taken out, or on one leaf;
# port: the first flop of a chain, fed from scan_in.
set summary [dict create]
foreach row $rows {
  lassign $row capture kind buffers slack chain_delay skew
  set without [expr {$slack - $chain_delay}]
  set zero_skew [expr {$without + $skew}]
  if {$kind eq "cross"} {
    set class [expr {$zero_skew >= $target ? "cross-skew" : "cross-own"}]
  } else {
    set class $kind
  }
  foreach {key value} [list pins 1 buffered [expr {$buffers > 0}] buffers $buffers] {
    set before [expr {[dict exists $summary $class $key] ? [dict get $summary $class $key] : 0}]
    dict set summary $class $key [expr {$before + $value}]
  }
  if {$buffers} {
    dict lappend summary $class skews $skew
    dict lappend summary $class zero $zero_skew
  }
}
puts [format "Scan inputs at FF, func, %s parasitics, target %s ps: %d" $parasitics $target [llength $rows]]
foreach class {leaf cross-skew cross-own port} {
  if {![dict exists $summary $class]} {
    puts [format "%-10s %5d scan inputs, none with hold buffers" $class 0]
    continue
  }
  set skews [expr {[dict exists $summary $class skews] ? [dict get $summary $class skews] : {}}]
  set zero [expr {[dict exists $summary $class zero] ? [dict get $summary $class zero] : {}}]
  set mean_skew [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / [llength $skews] : 0}]
  set mean_zero [expr {[llength $zero] ? [tcl::mathop::+ {*}$zero] / [llength $zero] : 0}]
  puts [format "%-10s %5d scan inputs, %5d with %5d hold buffers; buffered: mean skew %+6.1f ps, mean slack on one leaf without buffers %+6.1f ps" \
    $class [dict get $summary $class pins] [dict get $summary $class buffered] [dict get $summary $class buffers] \
    $mean_skew $mean_zero]
}
