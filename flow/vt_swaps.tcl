# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# Makes the swaps that the ECO's hold pass chose (7_eco_vt_swaps.txt: cell, old master, new master)
# with odb alone, so that no resizer or global router takes out the wires of the swapped cells' nets.
# The flavours have the same pins, so every wire stays connected and the SPEF stays valid. The
# database, DEF and netlist are written as the final report writes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/7_eco_vt_swaps.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set wires_before [llength [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set net
}]]
set count 0
foreach line $lines {
  if {[llength $line] != 3} {
    utl::error FLW 965 "7_eco_vt_swaps.txt: '$line' is not a cell, its master and the new master."
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    utl::error FLW 965 "7_eco_vt_swaps.txt: $name is no $old in this database."
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 965 "$name: no swap from $old to $new."
  }
  incr count
}
set wires_after [llength [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set net
}]]
if {$wires_after != $wires_before} {
  utl::error FLW 966 "$wires_before signal wires before the swaps and $wires_after after."
}
utl::info FLW 967 "$count cells changed threshold voltage, $wires_after signal wires kept."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
