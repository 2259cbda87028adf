Sign-off from a clean checkout
==============================

``make signoff`` ran in one piece from a fresh clone at commit de37fa1, with an empty build folder and eight threads: synthesis, floorplan, placement, the tree, routing, the ECO in three passes, the hand-off views, the whole sign-off run and our own checks. It took 3 hours 26 minutes. Its first 12 minutes shared the machine with CI, and its first 40 minutes with a four-thread test session that had not been stopped, which slowed those stages but changes no result, since every run pins its thread count. Every item that sign-off judged on the database passed. The run's own verdict was FAIL, and only because the pending row for run 12's hold miss had nothing left under it. With the rows removed (commit 543c166), ``signoff run signoff/jabugo_bmd.toml --out build/signoff/record -j 8 --record`` on the same build gave the verdict below and wrote ``runs/signoff.csv``.

Changes since run 12
--------------------

- The ECO's timing pass repairs hold to 10 ps instead of 5 ps. In run 12 its full reroute took the worst endpoint from +5.0 ps in the flow's timing to -0.094 ps at sign-off. On the extracted database after the ECO, the flow's timing and sign-off's read the same slack (-0.09 ps on that endpoint at FF, with the same launch and capture clocks).
- A third ECO pass repairs only if the timing pass's reroute left a setup or hold miss, with the same full reroute. In this run it found none.
- The Liberty views carry the block's derates and come as a late and an early view per corner (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis
     - 2.2
   * - Floorplan and placement
     - 6.7
   * - Tree
     - 3.1
   * - Global routing
     - 7.9
   * - Detailed routing (no marker, 22.1 GB)
     - 43.1
   * - Final report
     - 4.3
   * - ECO, three passes with their final reports, and GDS
     - 104.2
   * - Hand-off views
     - 8.6
   * - Sign-off run
     - 15.3
   * - Our own checks
     - 10.3

Up to the ECO the run reproduced run 12: the clock pass read the same figures before its repair::

   [INFO FLW-0931] Before the ECO: setup -11.49 ps, hold -81.94 ps, 69 slew and 0 capacitance misses.
   [INFO FLW-0940] 9 clock nets with loads over 56 ps, 79 loads.

The clock pass now reroutes every signal wire, where run 12's clock pass had routed only the changed nets and ended with 120 markers. This time it ended with none. The timing pass then read::

   [INFO FLW-0931] Before the ECO: setup 9.00 ps, hold -9.14 ps, 132 slew and 0 capacitance misses.
   [INFO RSZ-0046] Found 964 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1028 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 9.00 ps, hold 10.00 ps.

Its reroute ended with no marker, and the hold pass found nothing to repair::

   [INFO FLW-0931] Before the ECO: setup 5.97 ps, hold 5.44 ps, 0 slew and 0 capacitance misses.
   [INFO FLW-0932] Nothing to repair in the hold pass, the routed database is kept as it is.

The routed block has 64,242 cells without fill and 14,118.6 um2 of cell and macro area, 661 cells and 48.1 um2 more than run 12, whose timing pass had inserted 370 hold buffers with its margin of 5 ps. ``make slvt-check`` read 5.62% SLVT of 60,644 standard cells.

Sign-off
--------

The recorded run took 17 minutes and passed every check that applies::

   SIGNOFF PASS jabugo_bmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines that carry the targets::

   setup/func/SS: 0.005117 ns (at least 0), s_axis_tvalid to u_stream_in.skid_data[1]$_DFFE_PP_/D
   hold/func/FF: 0.005442 ns (at least 0), u_decompressor.prefix_data[42]$_DFFE_PP_/QN to u_cal_table.cal_fields[18]$_DFF_P_/SI
   setup/shift/SS: 2.014 ns (at least 0)
   port_skew/func/SS/clk: 0.018446 ns (at most 0.04465); 0 of 509 port registers over
   slew/func/TT: 48.988 ps (at most 60), u_lane_select[13].u_select.gain[2]$_DFF_P_/CLK; 0 of 8250 pins over
   slew/func/FF: 0 pins over; worst _81957_/A2 0.3063 ns (at most 0.32)
   drop/VDD: 1.2701 % (at most 2), 8.89 mV at wire5871 (26.406, 193.05)
   drop/VSS: 1.4744 % (at most 2), 10.3 mV at clock_macro_9 (67.176, 143.64)
   total: 91.12 mW on the run test=workload, mode func, corner TT

DRC ran on 62 of the die's 306 windows, as sign-off draws them, and found no marker outside the 16 rules that stock blocks break too. LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck. Equivalence rests on random simulation for 4 of 31,979 compare points, and two mutants survive as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 after the ECO
     - Run 13
   * - Setup at SS (``func``)
     - +4.6 ps
     - +5.1 ps
   * - Hold at FF
     - -0.094 ps, 1 endpoint
     - +5.4 ps
   * - Worst slew at SS (limit 320 ps)
     - 287.0 ps
     - 297.4 ps
   * - Port registers from the mean at SS (limit 44.65 ps)
     - 21.8 ps
     - 18.4 ps
   * - Clock slew at TT (limit 60 ps)
     - 50.4 ps
     - 49.0 ps
   * - Static IR drop, VDD and VSS
     - 1.27%, 1.47%
     - 1.27%, 1.47%
   * - Power on the workload
     - 91.00 mW
     - 91.12 mW

Our own checks
--------------

- ``make scan-flush``: eight chains of 1,030 and 1,031 flops, 8,246 flops, every flop but the four synchronizer flops, flushed in simulation.
- ``make clock-check``: insertion delay 318.9 ps and skew 44.1 ps (274.9 to 318.9 ps) at SS, port registers within 18.4 ps of the mean at SS and 15.6 ps at FF.
- ``make xcheck``: passed.
- ``make two-instance`` with the hand-off views and SPEF: passed on all 149 chained nets at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Least flat setup slack
     - Least flat hold slack
     - Setup, view from flat
     - Hold, view from flat
   * - SS
     - +182.6 ps
     - +169.4 ps
     - within 8.8 ps
     - within 8.1 ps
   * - TT
     - +370.9 ps
     - +75.0 ps
     - within 5.6 ps
     - within 5.1 ps
   * - FF
     - +474.9 ps
     - +18.3 ps
     - within 4.1 ps
     - within 3.4 ps

Setup is judged with the two copies' clocks 75 ps apart and hold with 100 ps, each way round. In the flat sessions, OpenSTA reports 454 drivers without parasitics: the unused read bits of the four calibration macros (384) and the tree's dummy loads (``clkload*``). One net of the west copy, at the input of ``hold11747``, is partly annotated. None of them is a chained net.

Liberty views
-------------

The views of run 12 stood 13 to 34 ps (setup) and 24 to 117 ps (hold) from flat timing. Three causes were found by timing one chained net, ``halo_we_data[0]``, path by path in both forms:

- ``write_timing_model`` leaves the derates out of the arcs that it builds. The chip's derates then scale the view's clock-to-output arc but not the clock latency inside its setup and hold margins, which flat timing derates too. With no derate on either side, setup agreed within 4.3 ps at FF, and hold still stood up to 54 ps apart.
- It gives every output its late delay only, and hold at the neighbour is then timed with it. At FF without derates the late clock-to-output of ``halo_e_out_data[0]`` read 281.4 ps and the early one 268.5 ps, since the kit's pin capacitances differ for early and late timing.
- OpenSTA keeps the output load with which it first reduced a port net's parasitics. The constraint file's 4 fF was still in the reduced net when ``write_timing_model`` took the loads off, and its table then counted it once more (5 ps at FF). A ``set_load`` after ``read_spef`` did not change the delay either, until the SPEF was read again.

``scripts/timing_model.tcl`` now reads the constraints without their output loads, writes OpenSTA's view as a base, and then times every port with the block's derates: each input's setup and hold margin from its slack with the input at the clock edge, and each output's late and early delay at the seven loads of the table, with the SPEF read again after each load. ``scripts/timing_view.py`` moves the base view's arcs to these figures and writes a late and an early view per corner. It also checks that the margins timed without derates equal the base view's own, within 0.05 ps. On a figures file with one such margin changed by 13.8 ps it stopped::

   FAIL halo_w_in_data[5] hold rise: 99.0000 ps without derates, the base view has 85.2269

On run 12's hand-off netlist and SPEF, with the flat figures unchanged, the views moved as follows, and ``make two-instance`` passed there too:

.. list-table::
   :header-rows: 1

   * - Views on run 12's netlist
     - Setup, view from flat
     - Hold, view from flat
   * - Run 12's views, SS
     - up to 34 ps
     - up to 117 ps
   * - Late and early views, SS
     - within 7.8 ps
     - within 8.1 ps
   * - Late and early views, TT
     - within 5.6 ps
     - within 5.0 ps
   * - Late and early views, FF
     - within 4.1 ps
     - within 3.4 ps

The early views also take the shorter of the two clock-to-output paths of the halo valid outputs (the flop and the reset gate), which the single late arc had hidden.

An incremental hold pass
------------------------

A first version of the hold pass routed only the nets of the cells that it added or moved. On run 12's database it inserted 12 hold buffers (hold from -0.09 to +2.10 ps in the flow's timing), but each pass of the detailed router still swept the whole block, 14 minutes a pass on four threads, with 101 markers after the first pass and 78 well into the second. It was stopped, and the hold pass reroutes every signal wire like the others.

CI
--

``.ci/run`` passed from a clean clone at commit de37fa1 in 10.6 minutes with an empty HOME, beside this run's synthesis and placement, and at commit 28710a6, with the pending rows removed, in 12.7 minutes.

Not run
-------

- The recorded sign-off run ran on the build of ``make signoff`` again, not as part of it, because the pending rows had to be removed first.
- ``make check-floorplan`` and the early sign-off run are part of ``make test`` and CI, not of ``make signoff``.
