Sign-off from a clean checkout with the new tree
================================================

``make signoff`` ran in one piece from a fresh clone at commit d4c8f17, with an empty build folder and eight threads: synthesis, floorplan, placement, the tree of run 15, routing, the ECO, the hand-off views and their checks, the whole sign-off run and our own checks. It took about 3 hours. Up to detailed routing it reproduced run 15 exactly (8,920 hold buffers at the tree, the same arrivals and the same routed clock figures). The run's verdict was FAIL on two items::

   FAIL  electrical   11 of 13 items passed, 133 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL jabugo_bmd (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``slew/func/FF`` and ``slew/shift/FF``: 21 pins over 320 ps, worst ``_63764_/A2`` at 329.7 ps. All 21 are loads of one 64-load net, ``net14795``, driven by ``wire14798`` (``BUFx16f``). The ECO's timing pass had repaired slew before its reroute, and the reroute left these 21 over the limit. Its hold pass then found setup and hold met and repaired nothing, since it did not look at slew::

     [INFO FLW-0931] Before the ECO: setup 23.83 ps, hold 3.58 ps, 21 slew and 0 capacitance misses.
     [INFO FLW-0932] Nothing to repair in the hold pass, the routed database is kept as it is.

- ``record``: power (94.3 mW against 91.1 recorded) and setup (+27.3 ps against +5.1) moved by more than 2% from ``runs/signoff.csv``, which held run 13's figures. The record check compares a build with the figures recorded from an earlier one, so a build that changes them fails it until they are recorded again.

Commit a310adc makes the hold pass repair slew and capacitance misses too. Run 17 carries that stage on this build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 2.2
   * - Floorplan and placement
     - 8.2
   * - Tree
     - 4.7
   * - Global routing
     - 5.2
   * - Detailed routing (no marker)
     - 42.3
   * - Fill and final report
     - about 3
   * - ECO, three passes with their final reports, and GDS
     - about 58
   * - Hand-off views and their checks
     - about 23
   * - Sign-off run
     - 14.2
   * - Our own checks
     - about 20

The clock pass found nothing, and the timing pass repaired what the reroute of a full ECO needs::

   [INFO FLW-0940] 0 clock nets with loads over 56 ps, 0 loads.
   [INFO FLW-0932] Nothing to repair in the clock pass, the routed database is kept as it is.
   [INFO FLW-0931] Before the ECO: setup 27.29 ps, hold 3.42 ps, 67 slew and 0 capacitance misses.
   [INFO FLW-0935] 7 output ports without a buffer of their own.
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 27.29 ps, hold 10.16 ps.

Against run 13
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 16
   * - Clock nets with a load over 56 ps before the ECO (the ECO's reading, SS)
     - 9 nets, 79 loads, and 9 trunk loads up to 128 ps
     - none
   * - Worst clock input at TT before the ECO (``make routed-clock-check``)
     - 270.9 ps
     - 48.9 ps
   * - Hold before the ECO (the ECO's reading)
     - -81.94 ps
     - +3.42 ps
   * - Hold endpoints under 10 ps at FF before the ECO (``func``)
     - 1,471
     - 46
   * - ECO hold buffers
     - 1,028 in the timing pass
     - 47 in the timing pass
   * - Hold buffers in all (``make hold-buffers``)
     - 7,887
     - 8,967
   * - ECO with its reports and GDS
     - 104.2 minutes
     - about 58 minutes
   * - Setup at SS (``func``)
     - +5.1 ps
     - +27.3 ps
   * - Hold at FF
     - +5.4 ps
     - +3.6 ps
   * - Insertion delay and skew at SS (``make clock-check``)
     - 318.9 ps, 44.1 ps
     - 331.8 ps, 45.5 ps
   * - Port registers from the mean, SS and FF
     - 18.4 ps, 15.6 ps
     - 15.7 ps, 10.0 ps
   * - Clock slew at TT (sign-off)
     - 49.0 ps
     - 51.8 ps
   * - Static IR drop, worst rail
     - 1.47%
     - 1.64%
   * - Power on the workload, of it the clock network
     - 91.12 mW, 7.73 mW
     - 94.34 mW, 10.64 mW
   * - Cells without fill, taps and macros included
     - 64,242
     - 65,436
   * - Design area, macros included (the flow's figure)
     - 14,119 um2
     - 14,235 um2

The hold buffers before the macro inputs rose from 920 to 1,001 (951 inputs) and those before the scan inputs from 3,108 to 4,448 (2,797 inputs), since the tree repairs every hold path to 15 ps. Hold at FF has 3.6 ps left at sign-off, on the write data of a row macro.

Worst paths
-----------

``make worst-paths`` on the final database, with the project's constraints in each mode and the clock gates' conditional arc left out of the kit's sequential Liberty, as in the plain SDC sessions. The first line of each mode at SS is the reset bound (a ``set_max_delay`` from ``rst_n``) and the second the worst register path::

   func SS, setup:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN   1032.3  973.7   58.6 (MET)
                    u_slot_chain.step_row[11]$_DFF_P_/D              1136.7 1109.4   27.3 (MET)
   func SS, hold:   u_decompressor.place_data[26]$_DFFE_PP_/SI         329.1  347.7   18.6 (MET)
   shift SS, setup: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN   3130.4 3071.8   58.6 (MET)
                    u_stream_in.skid_data[1]$_DFFE_PP_/D             5243.4 3200.5 2043.0 (MET)
   func FF, hold:   u_row_window.u_row_odd[3].u_sram.u_macro/wd_in[11] 270.1  273.7    3.6 (MET)
   shift FF, hold:  u_row_window.u_row_odd[3].u_sram.u_macro/wd_in[11] 270.1  273.7    3.6 (MET)

Our own checks
--------------

- ``make scan-flush``: eight chains, 8,246 flops, every flop but the four synchronizer flops, flushed in simulation.
- ``make clock-check``: insertion 331.8 ps and skew 45.5 ps at SS, port registers within 15.7 ps of the mean at SS and 10.0 ps at FF, no clock input over 51.8 ps at TT. ``make routed-clock-check`` on the database before the ECO: 330.8 ps, 47.7 ps, 15.3 and 8.8 ps, and 48.9 ps.
- ``make hold-classes`` before the ECO: 46 endpoints under 10 ps in ``func`` (40 scan inputs, 4 macro inputs, 1 chained, 1 functional), 10 in ``shift``, none negative.
- ``make two-instance``, ``make xcheck``: see below.

The hand-off checks passed: the LEF against the database and the pin order (M7 holds the 593 pads, 92.9 um2), the plain SDC of each mode at SS and FF (setup +27.265 ps, hold +3.579 ps, equal to sign-off's session), the netlist at SS, TT and FF (61,848 cells, none without Liberty), and the GDS (the top, 178 kit cells, 2 macros and 17 vias).
