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
# Heights in um above the core's south edge. Three stages climb the strip to its middle, each wire
# about 83 um long with one buffer at its far end. The south hub sits at the second stage and the
# north hub a branch's length above the third, at a quarter and three quarters of the height, so
# that no long wire carries more than two loads. Every stage at SS costs about 35 ps.
set middle [expr {[$core dy] / 2.0 / $dbu}]
set branch [expr {[$core dy] / 4.0 / $dbu}]
set trunk_stages [list 2.0 [expr {$middle / 2}] $middle]
# The clock network is built in SLVT, which took about 40 ps off the insertion delay of a tree this
# size. Its few hundred cells add about one point to the SLVT share.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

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

# HUBS
# A hub is the band tap of its half and a driver of the clock gates' inputs, one row apart beside
# the trunk. The gates stay where placement put them, near their registers. Their inputs hung on
# the trunk's last wire before, and slewed 75 to 97 ps at TT there once routed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hub_x [expr {$trunk_x + round(2.0 * $dbu)}]
dict set hub_feed south [lindex $trunk_nets 1]
dict set hub_feed north [lindex $trunk_nets 2]
dict set hub_y south [expr {[$core yMin] + round($middle / 2 * $dbu)}]
dict set hub_y north [expr {$split_y + round($branch * $dbu)}]
dict set hub_rows south 1
dict set hub_rows north 1
set hub_cells {}

# Hook scripts are sourced inside a procedure, so the hub variables are the caller's.
proc hub_place {side inst} {
  foreach name {hub_x hub_y hub_rows hub_cells row_height} {
    upvar 1 $name $name
  }
  set row [dict get $hub_rows $side]
  set master [$inst getMaster]
  $inst setLocation [expr {$hub_x - [$master getWidth] / 2}] [expr {[dict get $hub_y $side] + $row * $row_height}]
  $inst setPlacementStatus PLACED
  dict set hub_rows $side [expr {$row + 1}]
  lappend hub_cells $inst
}

set tap_nets {}
dict for {side feed} $hub_feed {
  set tap [odb::dbInst_create $block $tap_master clock_${side}_tap]
  hub_place $side $tap
  [$tap findITerm A] connect $feed
  dict set tap_nets $side [drive_net $tap clock_${side}_tap_net]
  set gates [odb::dbInst_create $block $tap_master clock_${side}_gates]
  hub_place $side $gates
  [$gates findITerm A] connect $feed
  dict set gate_nets $side [drive_net $gates clock_${side}_gates_net]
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

# BASE TAP
# The south half holds seven times the free-running registers of the north one, which gave its
# tree a level more. Its lower half by count gets a tap of its own, at the middle of its registers,
# fed from the south hub's trunk wire, so that both south subtrees are as deep as the north one.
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
[$tap findITerm A] connect [dict get $hub_feed south]
lappend hub_cells $tap
dict set tap_nets base [drive_net $tap clock_base_tap_net]
utl::info FLW 914 [format "Base tap at %.1f um for %d registers below %.1f um." \
  [expr {double($base_y - [$core yMin]) / $dbu}] [expr {[llength $south_heights] / 2}] \
  [expr {double($base_limit - [$core yMin]) / $dbu}]]

# SINKS
# A clock gate is driven from the hub of the half that holds most of its registers.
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
    $pin connect [dict get $gate_nets $side]
    $inst swapMaster $gate_master
    lappend gated_nets [$gated getName]
    utl::info FLW 912 "[$inst getName]: [llength $heights] registers, on the $side hub."
  } else {
    set side [expr {$y < $base_limit ? "base" : $y < $split_y ? "south" : "north"}]
    $pin disconnect
    $pin connect [dict get $tap_nets $side]
  }
}

# A gate driver sits level with the centre of its clock gates, on the trunk's wire to its hub.
dict for {side net} $gate_nets {
  set heights [lmap pin [sinks_of $net] {lindex [[$pin getInst] getLocation] 1}]
  set driver [[$net getFirstOutput] getInst]
  $driver setLocation [lindex [$driver getLocation] 0] \
    [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
}

# The hubs and the trunk are fixed once legal.
detailed_placement
foreach inst [concat $hub_cells [lmap stage {0 1 2} {$block findInst clock_trunk_$stage}]] {
  $inst setPlacementStatus FIRM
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
  -repair_clock_nets -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -clk_nets [join $tree_nets " "]]
set ::bmd_tree_roots $tree_nets
utl::info FLW 913 "Tree below [llength $tree_nets] taps: $tree_nets"
