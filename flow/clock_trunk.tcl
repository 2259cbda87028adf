set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK WIRES
set_wire_rc -clock -layer M5

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# MACRO CLOCK PINS
# The tree builder would give the ten macros a tree of their own, clocked apart from the registers
# at their pins. They come off the net here and go onto the register tree after it is built.
set ::bmd_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    utl::error FLW 910 "[$inst getName]/clk is not on the clock net."
  }
  $pin disconnect
  lappend ::bmd_macro_clocks [$inst getName]
}
utl::info FLW 911 "Took [llength $::bmd_macro_clocks] macro clock pins off the clock net."

# TRUNK
# Heights in um above the core's south edge. The trunk carries no sink up to the middle of the
# strip, where one buffer drives a north and a south branch of equal length. Each branch ends at
# its band tap, at a quarter and three quarters of the height. Every stage at SS costs about
# 35 ps, so the trunk has three and the branches none.
set middle [expr {[$core dy] / 2.0 / $dbu}]
set branch [expr {[$core dy] / 4.0 / $dbu}]
set trunk_stages [list 2.0 [expr {$middle / 2}] $middle]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive_net {driver name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

set source $clock_net
set trunk_nets {}
set stage 0
foreach height $trunk_stages {
  set y [expr {[$core yMin] + round($height * $dbu)}]
  set buffer [place_buffer clock_trunk_$stage $trunk_master $trunk_x $y]
  [$buffer findITerm A] connect $source
  set source [drive_net $buffer clock_trunk_net_$stage]
  lappend trunk_nets $source
  incr stage
}
set split_y [expr {[$core yMin] + round($middle * $dbu)}]

# BRANCHES AND TAPS
# Sinks go to the tap of their half of the strip. A clock gate is a tap of its own beside the band
# tap of the half that holds most of its registers, so that gated and free registers sit the same
# number of stages below the split.
set tap_nets {}
foreach {side sign} {south -1 north 1} {
  set tap_y [expr {$split_y + $sign * round($branch * $dbu)}]
  dict set tap_height $side $tap_y
  set tap [place_buffer clock_${side}_tap $tap_master $trunk_x $tap_y]
  [$tap findITerm A] connect $source
  dict set tap_nets $side [drive_net $tap clock_${side}_tap_net]
}

proc sinks_of {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The south half holds seven times the free-running registers of the north one, which gave its
# tree a level more. Its lower half by count gets a tap of its own, at the middle of its registers
# and on the same branch, so that both south subtrees are as deep as the north one.
set south_heights {}
foreach pin [sinks_of $clock_net] {
  set inst [$pin getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]] || [$inst getName] eq "clock_trunk_0"} continue
  set y [lindex [$inst getLocation] 1]
  if {$y < $split_y} {
    lappend south_heights $y
  }
}
set south_heights [lsort -integer $south_heights]
set base_limit [lindex $south_heights [expr {[llength $south_heights] / 2}]]
set base_y [lindex $south_heights [expr {[llength $south_heights] / 4}]]
set tap [place_buffer clock_base_tap $tap_master $trunk_x $base_y]
[$tap findITerm A] connect $source
dict set tap_nets base [drive_net $tap clock_base_tap_net]
utl::info FLW 914 [format "Base tap at %.1f um for %d registers below %.1f um." \
  [expr {double($base_y - [$core yMin]) / $dbu}] [expr {[llength $south_heights] / 2}] \
  [expr {double($base_limit - [$core yMin]) / $dbu}]]

set gated_nets {}
foreach pin [sinks_of $clock_net] {
  set inst [$pin getInst]
  if {[string match "clock_trunk_0" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set heights {}
    foreach sink [sinks_of $gated] {
      lappend heights [lindex [[$sink getInst] getLocation] 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
    set side [expr {$mean < $split_y ? "south" : "north"}]
    $pin disconnect
    $pin connect $source
    $inst setLocation [expr {$trunk_x + round(1.5 * $dbu)}] [dict get $tap_height $side]
    lappend gated_nets [$gated getName]
    utl::info FLW 912 "[$inst getName]: [llength $heights] registers, tap on the $side branch."
  } else {
    set side [expr {$y < $base_limit ? "base" : $y < $split_y ? "south" : "north"}]
    $pin disconnect
    $pin connect [dict get $tap_nets $side]
  }
}

# NON-DEFAULT RULE
# The trunk and the branches run on M5 at 0.12 um, the first width of the kit's width table above
# the minimum. A width of twice the minimum breaks M4.W.3 and M5.W.3 in the GDS. The jogs on M4 and M6
# keep the minimum width at twice the spacing.
set widths {M4 0.024 M5 0.120 M6 0.032}
set spacings {M4 0.048 M5 0.072 M6 0.064}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE BELOW THE TAPS
set tree_nets [concat [lmap net [dict values $tap_nets] {$net getName}] $gated_nets]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -repair_clock_nets -clk_nets [join $tree_nets " "]]
set ::bmd_tree_roots $tree_nets
utl::info FLW 913 "Tree below [llength $tree_nets] taps: $tree_nets"
