Release 1.0: ``make signoff`` in one piece from a clean checkout
=================================================================

``make signoff`` ran in one piece from a fresh clone at commit 729d543, with an empty build folder and eight threads: synthesis, floorplan, placement, the tree, routing, the ECO with its three passes, ``make handoff`` with its checks, the whole sign-off run and our own checks. It took 3 hours 27 minutes and exited with status 0::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed (below). The flow files at 729d543 are those of run 17's stages (commit 210ad75); the commits between add only records and documents. Run 18 reproduced run 16 line for line up to the ECO's timing pass and run 17 after it: every one of sign-off's 90 figures in ``report.json`` is equal to run 17's but the RTL simulation's run time (0.51 against 0.55 s), the worst-path and two-instance reports of our own checks are equal byte for byte, and so are the LEF, the netlist, the six Liberty views, the two FF plain SDC files and the project SDC of the hand-off. The GDS differs from run 17's only in the dates of its 198 library and cell records, and the SPEF only in its date line. The two SS plain SDC files differ in the order of the four derate lines of the two fakeram cells, which OpenSTA's ``write_sdc`` wrote in a different order in the two runs; the constraints are the same.

Then, on the same build, ``signoff run signoff/jabugo_bmd.toml --record`` (its own ``--out``, six threads) wrote ``runs/signoff.csv`` again, with the same content as run 17's::

   SIGNOFF PASS jabugo_bmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/jabugo_bmd.toml --release`` (its own ``--out``, eight threads), with that record in place, in 15.8 minutes::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

From the times of the flow's logs and reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 1.7
   * - Floorplan and placement
     - 6.6
   * - Tree
     - 5.0
   * - Global routing
     - 3.8
   * - Detailed routing (no marker)
     - 42.4
   * - Fill and final report
     - 3.3
   * - ECO: clock pass, timing pass with its reroute, hold pass with its reroute, their final reports and GDS
     - 100.7
   * - Hand-off views and their checks
     - 13.5
   * - Sign-off run
     - 13.0
   * - Our own checks
     - 23.0

The ECO's passes, from its logs::

   [INFO FLW-0940] 0 clock nets with loads over 56 ps, 0 loads.
   [INFO FLW-0932] Nothing to repair in the clock pass, the routed database is kept as it is.

   [INFO FLW-0931] Before the ECO: setup 27.29 ps, hold 3.42 ps, 67 slew and 0 capacitance misses.
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 27.29 ps, hold 10.16 ps.
   [INFO FLW-0933] 62797 signal wires taken out for rerouting.

   [INFO FLW-0931] Before the ECO: setup 23.83 ps, hold 3.58 ps, 21 slew and 0 capacitance misses.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 23.83 ps, hold 10.05 ps.
   [INFO FLW-0933] 62862 signal wires taken out for rerouting.

Each reroute took 38 to 41 minutes of detailed routing on eight threads and ended with no marker. The ECO takes every signal wire out before it routes again, for the reason given in ``flow/eco.tcl`` (a reroute of the changed nets alone stalled at 120 markers), so its time is set by the two full reroutes and not by the 77 buffers that it adds.

Against run 13
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 18
   * - Clock nets with a load over 56 ps before the ECO (the ECO's reading, SS)
     - 9 nets, 79 loads, and 9 trunk loads up to 128 ps
     - none
   * - Worst clock input at TT before the ECO (``make routed-clock-check``)
     - 270.9 ps
     - 48.9 ps
   * - Hold before the ECO (the ECO's reading)
     - -81.94 ps
     - +3.42 ps
   * - ECO hold buffers
     - 1,028
     - 77 (47 in the timing pass, 30 in the hold pass)
   * - ECO with its reports and GDS
     - 104.2 minutes
     - 100.7 minutes, two full reroutes
   * - Setup at SS, ``func`` and ``shift``
     - +5.1 ps, +2,014 ps
     - +28.0 ps, +2,040 ps
   * - Hold at FF
     - +5.4 ps
     - +9.7 ps
   * - Insertion delay and skew at SS (``make clock-check``)
     - 318.9 ps, 44.1 ps
     - 332.0 ps, 45.3 ps
   * - Port registers from the mean, SS and FF (``make clock-check``)
     - 18.4 ps, 15.6 ps
     - 15.5 ps, 9.9 ps
   * - Clock slew at TT (sign-off)
     - 49.0 ps
     - 53.2 ps
   * - Static IR drop, VDD and VSS
     - 1.27%, 1.47%
     - 1.46%, 1.63%
   * - Power on the workload, of it the clock network
     - 91.12 mW, 7.73 mW
     - 94.34 mW, 10.63 mW
   * - Cells without fill, taps and macros included
     - 64,242
     - 65,467
   * - Design area, macros included
     - 14,119 um2
     - 14,237 um2

The lines of sign-off's report that carry the targets are those of run 17 (``runs/17_release.rst``), since every figure is the same. The layout picture (``runs/route.png``) that ``make route-image`` draws from this run's final database is the same file as run 17's.

Our own checks
--------------

- ``make scan-flush``: eight chains, 1,030 flops in chains 0 and 4 and 1,031 in the others, 8,246 flops, every flop but the four synchronizer flops, flushed in simulation (``FLUSH PASS``).
- ``make clock-check``: insertion 332.0 ps and skew 45.3 ps at SS, port registers within 15.5 ps of the mean at SS and 9.9 ps at FF, every clock input at TT within 53.2 ps (registers), 15.9 ps (macros), 19.3 ps (clock gates) and 51.1 ps (tree cells, ``clock_trunk_2/A``).
- ``make routed-clock-check`` on the routed database before the ECO: 330.8 ps, 47.7 ps, 15.3 and 8.8 ps, and no clock input over 48.9 ps at TT.
- ``make hold-classes`` before the ECO, ``func`` at FF: 40 scan endpoints under 10 ps (worst +3.42 ps), 4 macro inputs (+8.03 ps), 1 chained input (+8.73 ps), 1 functional (+8.91 ps), none under 0.
- ``make hold-buffers``: 8,997 hold buffers, 1,003 before 953 macro inputs and 4,472 before 2,801 scan inputs.
- ``make two-instance``: all 149 chained nets pass at SS, TT and FF, the views within 10 ps of flat timing.
- ``make xcheck``: ``XCHECK PASS``.
- ``make slvt-check``, which is not part of ``make signoff`` and was run after it on this build: 3,893 SLVT cells, 6.29% of 61,869 standard cells (limit 25%).

Worst paths
-----------

``make worst-paths`` on the final database, with the project's constraints in each mode and the clock gates' conditional arc left out of the kit's sequential Liberty, as in the plain SDC sessions. The reset bound is a ``set_max_delay`` from ``rst_n``. ``runs/18_worst_paths.txt`` holds the worst ``func`` setup path at SS and hold path at FF in full::

   func SS, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         1032.5  973.0   59.5 (MET)
   func SS, setup:        u_slot_chain.step_row[11]$_DFF_P_/D                    1137.2 1109.2   28.0 (MET)
   func SS, hold:         u_decompressor.place_data[9]$_DFFE_PP_/SI               329.7  346.6   16.8 (MET)
   shift SS, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3130.6 3071.2   59.5 (MET)
   shift SS, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5242.7 3202.9 2039.8 (MET)
   shift SS, hold:        u_decompressor.place_data[9]$_DFFE_PP_/SI               329.7  346.6   16.8 (MET)
   func FF, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN          929.3  789.2  140.1 (MET)
   func FF, setup:        u_slot_chain.step_row[9]$_DFF_P_/D                     1054.4  853.9  200.4 (MET)
   func FF, hold:         u_decompressor.place_low_above[0][1]$_DFFE_PP_/SI       227.9  237.6    9.7 (MET)
   shift FF, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5157.6 2919.4 2238.3 (MET)
   shift FF, hold:        u_decompressor.place_low_above[0][1]$_DFFE_PP_/SI       227.9  237.6    9.7 (MET)

The worst ``func`` setup path is a chained input, ``slot_w_row[11]``, whose input delay is 491.2 ps (55% of the period) after a clock latency of 333.2 ps. Nine hold buffers on it, added by hold repair, take 261.6 ps of it at SS.

Not run
-------

- ``make slvt-check`` is not part of ``make signoff``; it was run by hand on this build after the run.
- No chip-level tool read the hand-off views. ``make two-instance`` is the only model of the array that ran.
