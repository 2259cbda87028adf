# PROBE: START WIRES OF THE NETS THAT THE ECO'S ROUTER MOVED
# Not part of the release's ECO. Reads the ECO's routed database (BMD_ECO_ROUTED, 6_1_fill.odb) and
# the start database (BMD_ECO_START), finds the nets outside the change whose wires differ from the
# start's, gives each its start wire again unless it is named in BMD_RESTORE_KEEP (a file of net
# names to leave as the router made them), and runs the detailed router's checker over the ECO's
# region (BMD_RESTORE_BOX, in database units). With BMD_RESTORE_OUT set, it writes the result there.
# The checker reads the design once a session, so each round of make eco-restore-probe is a session
# of its own; with BMD_RESTORE_BASELINE=1 nothing is restored and the checker reads the routed
# database as it is.
foreach name {BMD_ECO_ROUTED BMD_ECO_START BMD_RESTORE_BOX BMD_RESTORE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(BMD_ECO_ROUTED)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(BMD_ECO_START)
set start_block [[$start_db getChip] getBlock]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc same_wire {a b} {
  if {[$a count] != [$b count]} {
    return 0
  }
  for {set i 0} {$i < [$a count]} {incr i} {
    if {[$a getOpcode $i] != [$b getOpcode $i] || [$a getData $i] != [$b getData $i]} {
      return 0
    }
  }
  return 1
}

# MOVED NETS
# Same pins as at the start, a wire in both, and a different wire.
set moved {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set start [$start_block findNet [$net getName]]
  if {$start eq "NULL" || [$start getWire] eq "NULL" || [net_pins $net] ne [net_pins $start]} continue
  if {![same_wire [$net getWire] [$start getWire]]} {
    lappend moved [$net getName]
  }
}
set keep {}
if {[info exists ::env(BMD_RESTORE_KEEP)] && [file exists $::env(BMD_RESTORE_KEEP)]} {
  set file [open $::env(BMD_RESTORE_KEEP)]
  set keep [string trim [read $file]]
  close $file
}
set restored 0
if {![info exists ::env(BMD_RESTORE_BASELINE)] || $::env(BMD_RESTORE_BASELINE) ne "1"} {
  foreach name $moved {
    if {$name in $keep} continue
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [[$start_block findNet $name] getWire]
    incr restored
  }
}
puts "RESTORE [llength $moved] nets moved, $restored given their start wires, [llength [lmap name $moved {
  if {$name ni $keep} continue
  set name}]] kept as routed"

drt::check_drc -output_file $::env(BMD_RESTORE_REPORT) -box $::env(BMD_RESTORE_BOX)
if {[info exists ::env(BMD_RESTORE_OUT)] && $::env(BMD_RESTORE_OUT) ne ""} {
  write_db $::env(BMD_RESTORE_OUT)
}
