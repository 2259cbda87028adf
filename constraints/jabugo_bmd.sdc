source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow reads this file without one and leaves scan_en free, so that
# repair sees the functional and the shift paths in one session.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}

# CLOCK
set period [dict get {func 893 shift 5000 flow 893} $sdc_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their arcs get 10% on both sides.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# SCAN ENABLE
if {$sdc_mode eq "func"} {
  # Functional mode holds the scan muxes and the clock-gate test enables off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode holds every flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dose_*]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
set outside [at_mean_arrival clk]

set chain_inputs [get_ports {halo_w_in_* halo_e_in_* slot_w_*}]
set chain_outputs [get_ports {halo_w_out_* halo_e_out_* slot_e_*}]
set dose_outputs [get_ports dose_*]
set south_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast scan_en scan_in* rst_n}]
set south_outputs [get_ports {s_axis_tready status_flags* scan_out*}]

if {$sdc_mode eq "shift"} {
  # SHIFT PORTS
  set shift_inputs [concat $chain_inputs $south_inputs]
  set shift_outputs [concat $chain_outputs $dose_outputs $south_outputs]
  set_input_delay {*}$outside -max [expr {0.50 * $period}] $shift_inputs
  set_input_delay {*}$outside -min 0 $shift_inputs
  set_output_delay {*}$outside -max [expr {0.50 * $period}] $shift_outputs
  set_output_delay {*}$outside -min 0 $shift_outputs
} else {
  # WEST AND EAST CHAIN
  # The negative minimum keeps chained inputs hold-safe for data that changes 5% before our mean arrival.
  set_input_delay {*}$outside -max [expr {0.55 * $period}] $chain_inputs
  set_input_delay {*}$outside -min [expr {-0.05 * $period}] $chain_inputs
  set_output_delay {*}$outside -max [expr {0.55 * $period}] $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
  if {$sdc_mode eq "flow"} {
    # The flow keeps the chained outputs from changing earlier than 6% of the cycle past our mean
    # arrival (plus the hold uncertainty). With the inputs' 5% and the hold uncertainty, the capturing
    # neighbour may then be clocked up to 6% + 5% of 893 ps + 8 ps = 106 ps after the launching one,
    # which the 0 of the port budget alone does not give (53 ps). Sign-off's modes keep the budget's 0.
    set_output_delay {*}$outside -min [expr {-0.06 * $period}] $chain_outputs
  }

  # DOSE, NORTH
  set_output_delay {*}$outside -max [expr {0.55 * $period}] $dose_outputs
  set_output_delay {*}$outside -min 0 $dose_outputs

  # STREAM, STATUS AND SCAN, SOUTH
  set_input_delay {*}$outside -max [expr {0.45 * $period}] $south_inputs
  set_input_delay {*}$outside -min 0 $south_inputs
  set_output_delay {*}$outside -max [expr {0.45 * $period}] $south_outputs
  set_output_delay {*}$outside -min 0 $south_outputs
}

# SCAN ENABLE TIMING
if {$sdc_mode eq "flow"} {
  # With scan_en free, the flow would time it as a functional input at 893 ps. It only switches
  # between shift and capture at the 5 ns shift clock, so it gets five cycles for setup, and the
  # hold check stays on the launching edge.
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# RESET
# rst_n is asynchronous and drives only the clear pins of the synchronizer flops, two at the south
# port band and two at the north dose port. It keeps the south input delay, which every input needs,
# and its assertion is bounded at 300 ps past that delay, which covers the run to the north edge.
set reset_delay [expr {($sdc_mode eq "shift" ? 0.50 : 0.45) * $period}]

# Once the tree is built, the input delay counts from the mean clock arrival, which the bound
# leaves out because of -ignore_clock_latency. The bound adds that arrival back, at the slow
# corner where the flow loads two.
set reset_arrival 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[catch {mean_clock_arrival clk} reset_arrival]} {
    set reset_arrival [mean_clock_arrival clk slow]
  }
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$reset_delay + $reset_arrival + 300}]

# Removal at the first synchronizer stage is absorbed by the second, which retimes the release to clk.
set_false_path -hold -from [get_ports rst_n]
