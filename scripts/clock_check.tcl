set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  incr failures [expr {!$ok}]
}

foreach name {BMD_ODB BMD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(BMD_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]

# DESIGN AT ONE CORNER
suppress_message STA 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries $corner
read_db $::env(BMD_ODB)
if {[info exists ::env(BMD_SPEF)] && $::env(BMD_SPEF) ne ""} {
  read_spef $::env(BMD_SPEF)
  set parasitics "extracted parasitics"
} else {
  # Clock nets route on M4 and above, so their wires are estimated at M5's resistance, as the flow
  # does, and not at the platform's clock figure, which is 2.7 times higher.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]

# TREE
set block [ord::get_db_block]
set source [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set fanout [llength [[[$block findBTerm $source] getNet] getITerms]]
if {$fanout > 16} {
  puts "FAIL $source drives $fanout pins directly, so the clock tree is not built"
  exit 1
}

# ARRIVALS
# Each arrival of the rising edge is taken midway between early and late, as the port budgets count
# it, so that the 5% derates cancel.
set arrival [dict create]
set flop_times {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  set time [expr {($early + $late) / 2}]
  dict set arrival [string map {\\ ""} [get_full_name $pin]] $time
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend flop_times $time
  }
}
set times [dict values $arrival]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
puts [format "%d clock pins of flops and macros at %s with %s, mean arrival at the flops %.1f ps" \
  [dict size $arrival] $corner $parasitics $mean]

# CLOCK PIN SLEWS
# Every input in the clock network, found from the port through buffers, inverters and clock gates,
# is held at TT to the 56 ps that the ECO's clock pass repairs to.
if {$corner eq "TT"} {
  set slew_limit 56
  set classes {register macro "clock gate" "tree cell"}
  set worst [dict create]
  set over [dict create]
  foreach class $classes {
    dict set worst $class [list 0 ""]
    dict set over $class 0
  }
  set queue [list [[$block findBTerm $source] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        set class macro
      } elseif {[string match "ICG*" $master]} {
        set class "clock gate"
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set class "tree cell"
      } else {
        set class register
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "FAIL no slew at [$inst getName]/[[$iterm getMTerm] getName]"
        exit 1
      }
      if {$slew > [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slew [get_full_name $pin]]
      }
      if {$slew > $slew_limit} {
        dict incr over $class
      }
      if {$class in {"clock gate" "tree cell"}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach class $classes {
    lassign [dict get $worst $class] slew name
    verdict [expr {$name ne "" && [dict get $over $class] == 0}] [format \
      "%s clock inputs at TT: worst %.1f ps at %s, %d over %d ps" $class $slew $name \
      [dict get $over $class] $slew_limit]
  }
  exit [expr {$failures > 0}]
}

if {$corner eq "SS"} {
  verdict [expr {$latest <= 350}] [format "insertion delay %.1f ps (limit 350)" $latest]
  verdict [expr {$latest - $earliest <= 80}] [format "skew %.1f ps, %.1f to %.1f (limit 80)" \
    [expr {$latest - $earliest}] $earliest $latest]
}

# PORT REGISTERS
# A port register takes D from an input, or drives an output, through buffers and inverters alone.
# Inverters count because SDFH has only QN.
proc passes {master} {
  return [regexp {^(BUF|INV)} [$master getName]]
}

proc flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[flops_after [$output getNet]]
        }
      }
    } elseif {[string match "SDFH*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc flop_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[passes [$inst getMaster]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [flop_before [$input getNet]]
        }
      }
    }
  }
  return ""
}

set registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq $source || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [flops_after $net]
  } else {
    set flops [flop_before $net]
  }
  foreach flop $flops {
    dict set registers [$flop getName] [$bterm getName]
  }
}
if {![dict size $registers]} {
  puts "FAIL no port register found"
  exit 1
}

set worst 0
set worst_name ""
dict for {name port} $registers {
  set offset [expr {[dict get $arrival [string map {\\ ""} $name]/CLK] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name "$name ($port)"
  }
}
verdict [expr {abs($worst) <= 30}] [format "%d port registers, farthest %+.1f ps from the mean at %s (limit 30): %s" \
  [dict size $registers] $worst $corner $worst_name]

exit [expr {$failures > 0}]
