RTL after the review changes to GDS
===================================

The RTL after the second review's changes (DR-15 to DR-19: the 16-bit chain row, late rows dropped whatever their slot, halo frames kept in free slots, ``ROWS_READY`` before the first strobe) went from a clean clone through every stage to GDS with eight threads, with the split clock tree and the macro clock buffers of record 09. The flow ran at commit f774b7a; the ECO script changed while the run went on (commits 5c33f7b to d9df57d), and the sign-off run and our own checks read the routed database before any ECO.

Synthesis gave 53,791 standard cells and 12,525.5 um2 with the macros, 2.3% more than the frozen RTL, in the frozen outline.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Tree, after repair
     - -1.72
     - +7.93
     - clock pins at SS 299.2 to 351.1 ps, mean 320.8 ps, placement parasitics
   * - Global routing, after repair
     - +0.20
     - met at the 8 ps margin
     - no overflow, 462,692 um of wire
   * - Detailed routing
     -
     -
     - 0 markers after 16 passes, 1 h 34 min, 22.5 GB
   * - Sign-off, routed, before the ECO
     - +4.5 (func, SS)
     - -1.789 (func, FF)
     - 14,086 um2 (51%), 63,848 cells without fill

Sign-off
--------

``signoff run signoff/jabugo_bmd.toml --out build/signoff/preeco -j 6`` on the routed database passed the function group (12 bench runs, 100% of lines and branches, 28 of 30 mutants), equivalence, gate-level simulation, crossings, placement, macros, grid, routing, antennas, power, LVS, corners, parasitics and the SDC checks, and the goals (16, 10 and 2 cycles). It failed these::

   fail hold/func/FF: -0.001789 ns (at least 0), halo_w_in_data[32] to u_halo.in_data_q[0][32]$_DFF_P_/D; 1 of 17597 endpoints miss
   fail slew/func/SS: 20 pins over; worst place5106/A 0.3402 ns (at most 0.32), place5112/A 0.3365 ns (at most 0.32)
   fail slew/func/FF: 11 pins over; worst _63680_/A2 0.3239 ns (at most 0.32), _63625_/A2 0.3238 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail slew/func/TT: 83.938 ps (at most 60), u_cal_table.macro_address[0][5]$_DFF_P_/CLK; 7 of 8250 pins over
   fail drop/VDD: 5.602 % (at most 2), 39.2 mV at u_row_window.u_row_odd[2].u_sram.u_macro (75.536, 108)
   fail drop/VSS: 5.0243 % (at most 2), 35.2 mV at u_row_window.u_row_even[2].u_sram.u_macro (9.44, 107.616)
   fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (43.33, 85.79) ...

Worst paths, from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func, SS, setup
     - +4.5
     - ``u_decompressor.word_valid`` to the enable of ``u_gate_decompressor.u_icg``
   * - shift, SS, setup
     - +68.3
     - ``rst_n`` to ``u_reset_sync_north`` (the bound of the reset input)
   * - func, FF, hold
     - -1.8
     - ``halo_w_in_data[32]`` to ``u_halo.in_data_q[0][32]``
   * - shift, FF, hold
     - +0.2
     - ``u_formatter.dose_data[44]`` to ``u_lane[14].u_arith.dose[1]``

Against record 10 the tree fixes both the clock slew at the calibration leaf (169.5 to 83.9 ps at TT, 22 pins to 7) and the late macro hold, and setup is met in both modes.

Our own checks
--------------

- ``make clock-check`` on the routed database with the flow's SPEF: insertion delay 340.3 ps (limit 350), skew 65.1 ps (limit 80), 374 port registers within 13.3 ps of the mean at SS and 16.2 ps at FF (limit 30). All pass.
- ``make scan-flush``: eight chains of 1,030 and 1,031 flops, every flop outside the synchronizers on a chain, flush passes.
- ``make two-instance`` with views written per corner from the routed netlist and the routed SPEF: every chained net reads -4,000 to -8,000 ps of flat setup slack, and OpenSTA warns for each port net that the block SPEF's port pin is not connected in the flat netlist (Warning 1655). The check reads the routed SPEF wrongly, so it has judged nothing; it stands in ``signoff/pending``.

ECO
---

The ECO stage ran on this database three times. It buffered seven ``scan_out`` pins, widened the trunk's rule to three times the minimum width and inserted four hold buffers, with setup +4.46 and hold +2.09 ps before rerouting::

   [INFO FLW-0931] Before the ECO: setup 4.46 ps, hold -1.14 ps.
   [INFO FLW-0938] 11 cells changed, 29 cells beside them.
   [INFO FLW-0933] 51 nets changed, 40 wires taken out for rerouting.
   [WARNING FLW-0939] u_lane_select\[3\].u_select.gain_s2\[4\]$_DFF_P_/SE has no access point, net5858 is routed again.

The first two runs stopped with DRT-1231 on that scan-enable pin, which no change had touched; the third took the wire off its net and went on. Its detailed routing then stalled at 56 markers for five passes, with ``Rect Only``, end-of-line and spacing markers on M5 where the widened trunk runs, and was stopped, so no ECO database exists. The ECO script now also repairs slews (31 misses at extraction, none after ``repair_design`` in the flow's view); that version has run only up to rerouting.

Not run
-------

- A sign-off run with ``--record`` and the hand-off views, which wait for a database without misses.
- The ECO's routing to the end. The trunk's width belongs in ``flow/clock_trunk.tcl`` (an odd multiple of the minimum, or the minimum with double spacing), so that the ECO has no rule to widen.
