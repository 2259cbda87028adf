# Checks an ECO's routed change as plain wiring, as sign-off's routing check reads it, with the
# detailed router's checker over a box (BMD_CHECK_BOX, in database units).
source [file join [file dirname [file normalize [info script]]] wire_copy.tcl]
read_session BMD_CHECK_DEF {BMD_CHECK_BOX BMD_CHECK_DRC}
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setWireType ROUTED
}
if {[$block getGCellGrid] eq "NULL"} {
  puts "ERROR the DEF has no gcell grid"
  exit 1
}
drt::check_drc -box $::env(BMD_CHECK_BOX) -output_file $::env(BMD_CHECK_DRC)
