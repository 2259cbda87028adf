Frozen RTL to GDS
=================

The frozen RTL (commit dcce362, the netlist of record 08) went through every stage of the flow to GDS with eight threads, and then through a whole sign-off run, ``signoff run signoff/jabugo_bmd.toml -j 6``, on the routed database before any ECO. The tree was still the one of record 06, with one south tap.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - Tree, after repair
     - -31.49
     - +7.77
     - clock pins at SS 327.8 to 393.7 ps, mean 343.1 ps
   * - Global routing, after repair
     - +0.17
     - met at the 8 ps margin
     - no overflow, 466,270 um of wire
   * - Detailed routing
     -
     -
     - 0 markers after 12 passes, 1 h 34 min, 22.7 GB
   * - Sign-off, routed, before the ECO
     - -2.306 (func, SS)
     - -6.752 (func and shift, FF)
     - 90.9 mW, 48,744 cells

Sign-off
--------

The run passed the function group, equivalence, gate-level simulation, crossings, placement, macros, grid, routing, antennas, power, LVS, corners, parasitics and the SDC checks. Every row of ``signoff/pending`` for those checks was reported as no longer failing. These remained::

   fail setup/func/SS: -0.002306 ns (at least 0), u_reset_sync/rst_sync_n$_DFF_PN0_/QN to u_gate_lanes[0].u_gate.u_icg/ENA
   fail hold/func/FF: -0.006752 ns (at least 0), u_cal_table.macro_enable[1]$_DFF_P_/QN to u_cal_table.u_cal[1].u_sram.u_macro/ce_in; 5 of 17497 endpoints miss
   fail slew/func/TT: 169.47 ps (at most 60), u_cal_table.macro_write[1]$_DFF_P_/CLK; 22 of 8200 pins over
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   fail drop/VDD: 5.6024 % (at most 2), 39.2 mV at u_row_window.u_row_odd[2].u_sram.u_macro (75.536, 108)
   fail drop/VSS: 5.0453 % (at most 2), 35.3 mV at u_row_window.u_row_even[2].u_sram.u_macro (9.44, 107.616)
   fail rule/M4.W.3: 28 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (43.01, 85.50) ...
   fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (49.07, 57.30) ...

Causes and fixes
----------------

- The clock slew and the late hold at ``u_cal_table.u_cal[1]`` come from the leaf that carried both calibration macros' clock pins (record 09). Each macro now gets a buffer of its own, from the run after this one on.
- The scan chains are stitched after the flow has buffered the ports, so a chain's last flop drove ``scan_out`` and functional logic from one net. The ECO gives each such output a buffer of its own.
- The trunk's non-default rule doubles the width on M4 to M6, and the kit forbids even multiples of the minimum width. The ECO widens such a rule to three times the minimum and routes the three trunk nets again. The tree script still writes the double width; the fix belongs there at the next rebuild from the tree.
- The drop is an open item. The solver feeds each rail over its two M9 straps, the block's pins, and the worst point lies on a row macro, whose supply bars on M4 meet the M5 straps above it.

ECO trial
---------

The first ECO run read the worst slacks in seconds and compared them with margins in ps, so it repaired hold to the flow's 8 ps margin everywhere: 624 nets changed, and its detailed routing stood at 242 markers after 80% of its first pass and 12 minutes. It was stopped, because with the next run's detailed routing beside it the machine had 3 of 47 GB free. With the units mended, a hold margin of 2 ps, the port buffers and the rule widths, the same database gives::

   [INFO FLW-0931] Before the ECO: setup -2.31 ps, hold -7.02 ps.
   [INFO FLW-0935] 8 output ports without a buffer of their own.
   [INFO FLW-0937] clock_trunk on M4: width 48 to 72 dbu.
   [INFO FLW-0934] After repair, before rerouting: setup 1.74 ps, hold 2.04 ps.
   [INFO FLW-0933] 71 nets changed, 38 wires taken out for rerouting.

That trial stopped before detailed routing. The ECO itself ran on the next run (record 11).

Not run
-------

The ECO's routing, the hand-off views and our own checks were not run on this database, since the RTL changed after the second review of the plan (DR-15 to DR-19) while it routed.
