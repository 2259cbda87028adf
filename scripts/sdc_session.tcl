foreach name {BMD_CORNER BMD_LIBERTY BMD_NETLIST BMD_SPEF BMD_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]

# The kit's Liberty warns about its own output-port timing groups on every read.
suppress_msg 1212
source $project/scripts/corner_libraries.tcl
read_corner_libraries $::env(BMD_CORNER) $::env(BMD_LIBERTY)
unsuppress_msg 1212
read_verilog $::env(BMD_NETLIST)
link_design jabugo_bmd

puts "BEGIN read_sdc"
read_sdc $::env(BMD_SDC)
read_spef $::env(BMD_SPEF)
puts "END read_sdc"

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "BEGIN check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
puts "END check_setup"

puts "setup [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "hold [sta::format_time [sta::worst_slack_cmd min] 4]"
