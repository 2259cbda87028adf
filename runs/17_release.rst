Release 1.0: the ECO's hold pass on run 16 and sign-off
=======================================================

Run 16's ECO left 21 loads of one net over the slew limit at FF, and its hold pass did not look at slew. Commit a310adc makes the hold pass repair slew and capacitance misses too. Since the flow is deterministic up to that pass (run 16 reproduced run 15 exactly up to detailed routing), this run took run 16's build as it stood after the ECO's timing pass and ran the rest at the new commit: the hold pass with its reroute, the final report and GDS, ``make handoff``, the whole sign-off run with ``--record`` and then with ``--release``, and our own checks. It is not a ``make signoff`` in one piece. A clean ``make signoff`` at the release commit would run the same stages, but was not run.

The hold pass::

   [INFO FLW-0931] Before the ECO: setup 23.83 ps, hold 3.58 ps, 21 slew and 0 capacitance misses.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
   [INFO RSZ-0046] Found 28 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 23.83 ps, hold 10.05 ps.

The reroute ended with no marker after 48 minutes on eight threads, beside run 16's hand-off and sign-off. ``make handoff`` then failed in its plain SDC check::

   FAIL func FF: worst hold +7.472 ps, +9.720 ps as sign-off reads the project SDC (within 2.0 ps)

The hand-off had one plain SDC per mode, resolved at SS, whose port delays count from the register nearest the mean clock arrival at SS. At FF that register is not the one nearest the FF mean, and a chained input's hold read 2.25 ps lower than sign-off's. Commit 210ad75 hands off the SS and the FF file of each mode, each with its own reference register and reset bound, and checks each at its corner, setup at FF included. The remaining steps of ``make handoff`` (the copies, the plain SDC check, the netlist and GDS checks) were run by hand at that commit on the same build, and passed::

   PASS func FF: worst setup +140.125 ps, +140.125 ps as sign-off reads the project SDC (within 2.0 ps)
   PASS func FF: worst hold +9.720 ps, +9.720 ps as sign-off reads the project SDC (within 2.0 ps)
   PASS SS: 61879 cells, 0 without a Liberty cell
   PASS 199 cells: the top, 179 kit standard cells, 2 macros and 17 vias of the database, 0 other

Sign-off
--------

``signoff run signoff/jabugo_bmd.toml --record`` wrote ``runs/signoff.csv``::

   SIGNOFF PASS jabugo_bmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/jabugo_bmd.toml --release`` on the same build, with that record in place, in 13.5 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) passed from a clean clone at commit 9e6d8e9, with an empty HOME, in 11.6 minutes.

The lines that carry the targets::

   setup/func/SS: 0.028006 ns (at least 0), slot_w_row[11] to u_slot_chain.step_row[11]$_DFF_P_/D
   setup/shift/SS: 2.0398 ns (at least 0), s_axis_tvalid to u_stream_in.skid_data[1]$_DFFE_PP_/D
   hold/func/FF: 0.00972 ns (at least 0), u_decompressor.buffer_word[0][131]$_DFFE_PP_/QN to u_decompressor.place_low_above[0][1]$_DFFE_PP_/SI
   hold/func/SS: 0.01683 ns (at least 0), u_lane_select[0].u_select.lower_group_s3[4]$_DFF_P_/QN to u_decompressor.place_data[9]$_DFFE_PP_/SI
   port_skew/func/SS/clk: 0.015465 ns (at most 0.04465), u_lane_select[15].u_select.lower_group_s3[1]$_DFF_P_/CLK at 0.2953, mean 0.3108; 0 of 509 port registers over
   slew/func/TT: 53.167 ps (at most 60), u_lane_select[15].u_select.lower_span_s2[38]$_DFF_P_/CLK; 0 of 8250 pins over
   slew/func/FF: 0 pins over; worst _63764_/A2 0.2849 ns (at most 0.32)
   drop/VDD: 1.4649 % (at most 2), 10.3 mV at wire5871 (26.406, 193.05)
   drop/VSS: 1.6347 % (at most 2), 11.4 mV at clock_macro_0 (34.29, 192.78)
   total: 94.34 mW on the run test=workload, mode func, corner TT

Against run 13
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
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
     - about 58 minutes in run 16, and 48 more for the hold pass here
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

The clock network's power rose by 2.9 mW with the SLVT tree and its cut and level buffers, and the hold buffers rose from 7,887 to 8,997 (``make hold-buffers``: 1,003 before 953 macro inputs, 4,472 before 2,801 scan inputs). The layout picture (``runs/route.png``) is of this database.

Our own checks
--------------

- ``make scan-flush``: eight chains, 8,246 flops, every flop but the four synchronizer flops, flushed in simulation.
- ``make clock-check``: insertion 332.0 ps and skew 45.3 ps at SS, port registers within 15.5 ps of the mean at SS and 9.9 ps at FF, every clock input at TT within 53.2 ps (registers), 15.9 ps (macros), 19.3 ps (clock gates) and 51.1 ps (tree cells, ``clock_trunk_2/A``).
- ``make routed-clock-check`` on run 16's routed database before the ECO: 330.8 ps, 47.7 ps, 15.3 and 8.8 ps, and no clock input over 48.9 ps at TT.
- ``make two-instance`` with this run's views and SPEF: flat timing met on all 149 chained nets, the views within 8.0 ps (setup) and 8.3 ps (hold) at SS, 5.7 and 4.8 ps at TT, 4.2 and 3.5 ps at FF. The least flat hold slack is +10.1 ps at FF.
- ``make xcheck``: passed.
- ``make hold-classes`` and ``make hold-buffers``: as in run 16 before the ECO, and 8,997 hold buffers after it.

Worst paths (``make worst-paths`` on this run's final database, with the clock gates' conditional arc left out of the kit's sequential Liberty as in the plain SDC sessions). The reset bound is a ``set_max_delay`` from ``rst_n``::

   func SS, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         1032.5  973.0   59.5 (MET)
   func SS, setup:        u_slot_chain.step_row[11]$_DFF_P_/D                    1137.2 1109.2   28.0 (MET)
   func SS, hold:         u_decompressor.place_data[9]$_DFFE_PP_/SI               329.7  346.6   16.8 (MET)
   shift SS, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5242.7 3202.9 2039.8 (MET)
   shift SS, hold:        u_decompressor.place_data[9]$_DFFE_PP_/SI               329.7  346.6   16.8 (MET)
   func FF, setup:        u_slot_chain.step_row[9]$_DFF_P_/D                     1054.4  853.9  200.4 (MET)
   func FF, hold:         u_decompressor.place_low_above[0][1]$_DFFE_PP_/SI       227.9  237.6    9.7 (MET)
   shift FF, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5157.6 2919.4 2238.3 (MET)
   shift FF, hold:        u_decompressor.place_low_above[0][1]$_DFFE_PP_/SI       227.9  237.6    9.7 (MET)

Not run
-------

- ``make signoff`` in one piece at the release commit. The release rests on run 16's stages up to the ECO's timing pass and this run's stages after it.
- ``make handoff`` in one piece: its steps after the plain SDC files were run by hand at commit 210ad75.
