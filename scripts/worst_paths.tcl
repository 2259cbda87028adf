foreach name {BMD_ODB BMD_SPEF BMD_MODE BMD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]

# DESIGN AT ONE CORNER IN ONE MODE
# The sequential libraries are read without the clock gates' conditional arc, as in the plain SDC
# sessions, so that the gated registers are clocked in shift too.
suppress_message STA 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries $::env(BMD_CORNER) [file join [file dirname $::env(BMD_SPEF)] liberty_ungated]
read_db $::env(BMD_ODB)
read_spef $::env(BMD_SPEF)
set ::SIGNOFF_MODE $::env(BMD_MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/jabugo_bmd.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
foreach delay {max min} {
  report_checks -path_delay $delay -format end -digits 1
  report_checks -path_delay $delay -digits 1 -fields {slew cap}
}
