# CLOCK SPLITS ON A ROUTED OR GLOBALLY ROUTED DATABASE
# Sourced by after_global_route.tcl and eco.tcl, with the timing of the database loaded.

# A clock buffer or gate, as against a register or a memory.
proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# A buffer of the tree builder or of the tree stage's splits, as against the trunk's own buffers
# (clock_trunk_*, clock_delay_*, clock_*_gates), which flow/clock_trunk.tcl and the root balance
# place.
proc is_tree_buffer {inst} {
  return [regexp {^(clkbuf_|clock_cut_|clock_level_|clock_macro_|clock_route_split_|clock_split_)} [$inst getName]]
}

# The input pins of clock nets whose slew at the slow corner is over the limit, as a dict of net
# name to pins. The nets of the trunk's own buffers are left alone, since a split there would
# unbalance the branches; a tree net that global routing moved to the trunk's rule is not one.
proc slow_clock_loads {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    set driver [$net getFirstOutput]
    set trunk [expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk"
                     && ($driver eq "NULL" || ![is_tree_buffer [$driver getInst]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      if {$trunk} {
        utl::warn FLW 941 [format "%s: clock slew %.1f ps on the trunk, left as it is." [get_full_name $pin] $slew]
        continue
      }
      dict lappend slow [$net getName] $iterm
    }
  }
  utl::info FLW 940 [format "%d clock nets with loads over %d ps, %d loads." [dict size $slow] $limit \
    [tcl::mathop::+ 0 {*}[lmap pins [dict values $slow] {llength $pins}]]]
  return $slow
}

# The slow loads of a net move to a copy of its driving buffer, driven from that buffer's own input
# net, so that they keep their depth in the tree. The copies are named PREFIX_N and their nets
# PREFIX_net_N, with the net's non-default rule, and are placed for the detailed placer to legalise:
# at the centre of their loads where those are registers or memories, and beside the driver where a
# load is a clock buffer or gate, or where a clock gate drives the driver. A copy far from the
# driver's input moves the long wire upstream onto that input: in run 41, clock_split_0, placed
# at its load 55 um from a clock gate's root buffer, read 68.3 ps at its input at TT, which the
# gate drove.
proc split_clock_loads {slow prefix} {
  set block [ord::get_db_block]
  set index 0
  dict for {name pins} $slow {
    set net [$block findNet $name]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      utl::warn FLW 942 "$name: no buffer drives it, its slow clock pins are left as they are."
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set source [$input_net getFirstOutput]
    set beside [expr {$source ne "NULL" && [string match "ICG*" [[[$source getInst] getMaster] getName]]}]
    foreach pin $pins {
      if {[is_clock_cell [$pin getInst]]} {
        set beside 1
      }
    }
    set master [$driver getMaster]
    if {$beside} {
      lassign [$driver getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
    } else {
      set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
      set ys [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set split_net [odb::dbNet_create $block ${prefix}_net_$index]
    $split_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $split_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$buffer findITerm Y] connect $split_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $split_net
    }
    utl::info FLW 943 "$name: [llength $pins] clock pins onto [$buffer getName][expr {$beside ? ", beside its driver" : ""}]."
    incr index
  }
  return $index
}

# A net whose slow loads include clock buffers or gates is an upper net of the tree: a copy of its
# driver far from that driver's input would only move the long wire upstream (run 19's
# clock_north_tap_net, split in a first trial, left its copy's input net at 62.2 ps). Such a net
# takes the trunk's non-default rule instead, whose M5 wire of 0.12 um is five times the minimum width.
# Its driver is connected again, so that the incremental global router routes it anew at that rule.
# The nets are removed from the dict, and the rest, whose slow loads are all registers or memories,
# are returned for split_clock_loads.
proc widen_upper_clock_nets {slow rule_name} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    utl::error FLW 960 "No non-default rule $rule_name for the upper clock nets."
  }
  set leaves {}
  dict for {name pins} $slow {
    set upper 0
    foreach pin $pins {
      if {[is_clock_cell [$pin getInst]]} {
        set upper 1
      }
    }
    if {!$upper} {
      dict set leaves $name $pins
      continue
    }
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        $pin disconnect
        $pin connect $net
      }
    }
    utl::info FLW 959 "$name: drives clock buffers, routed at the rule $rule_name."
  }
  return $leaves
}
