Release 1.1: runs 20 to 22
==========================

``make signoff`` ran in one piece from a fresh clone at commit 16656dd, with an empty build folder and eight threads, in 2 hours 2 minutes (run 22). Sign-off passed every check; our own ``make routed-clock-check`` failed before the ECO, as in run 19, and every other own check passed, so ``make signoff`` exited with status 2::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Then, on the same build, ``signoff run signoff/jabugo_bmd.toml --record`` (its own ``--out``, six threads) wrote ``runs/signoff.csv`` with run 22's figures::

   SIGNOFF PASS jabugo_bmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/jabugo_bmd.toml --release`` (its own ``--out``, eight threads), with that record in place, in 9.9 minutes::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` at the commits after 16656dd holds run 22's figures. The layout picture ``runs/route.png`` is drawn from run 22's final database (``scripts/layout_image.py``, as ``make route-image`` does).

Three full runs of ``make signoff`` followed run 19, each from a fresh clone with an empty build folder and eight threads:

- Run 20, at commit c4c7b19, was stopped in its ECO: the trunk frames of that commit made the detailed router take up and reroute the clock trunk (below).
- Run 21, at commit 42e8c8a, ran the flow and the ECO to the end and stopped in ``make handoff``: the input port buffer that the ECO adds was written as the driver of its port (below).
- Run 22, at commit 16656dd, is the release run.

Up to the ECO all three runs read the same figures as run 19, line for line in the ECO's first lines (``FLW-0931``: setup -1.51 ps, hold -9.53 ps, 216 slews before the clock pass): the flow before the ECO did not change after run 19.

The trunk frames
----------------

Run 19 failed sign-off's ``routing`` check at two M5 spacings between the 0.12 um clock trunk and nets that the ECO routed again (``clock_delay_net_11_0`` at 43.956, 215.382 um and ``net7824`` at 43.380, 170.484 um). The shapes of the two nets in run 19's final database, read with OpenROAD's Python API, stand 0.024 um from the trunk::

   clock_trunk_net_2    M5 43248 168048 43368 213768 w 120 rule clock_trunk
   net7824              M5 43392 169872 43416 171096 w 24
   clock_trunk_net_2    M5 43824 213648 43944 215352 w 120 rule clock_trunk
   clock_delay_net_11_0 M5 43968 215424 43992 218520 w 24

The kit's M5 spacing table asks 0.072 um beside a wire wider than 0.025 um. The detailed router's own check (``drt::check_drc``) on the same database, over the box from 40 to 48 um and 160 to 220 um, with the trunk's rule in place, found four markers, none on M5: it spaces a new wire from a kept wire of a non-default rule as if both were of the minimum width. Sign-off reads those nets without the rule and at the kit's spacing for their width (its note: "nets with a non-default rule were held to the LEF's spacing, not to that rule's").

``flow/trunk_frames.tcl`` therefore frames each kept trunk shape that is wider than its layer's minimum and at least 1 um long, while the ECO routes: a blockage of the minimum width (0.024 um) along each long side, at the minimum spacing from it, so that a wire that keeps its minimum spacing from the frame keeps 0.072 um from the trunk. Existing shapes of any net that come nearer a frame than the minimum spacing, the trunk's own vias and jogs and earlier frames included, are cut out of it with twice that spacing along it; the frames go before the database is written. The frames that ``trunk_frames`` makes on run 19's routed database before the ECO (64 blockages) were checked twice with ``drt::check_drc`` over the box that holds them (41.912 to 45.184 um by 3.416 to 252.016 um):

- on that database, no marker touches a frame;
- laid on run 19's final database, after its ECO, they mark exactly the two nets that sign-off failed::

     violation type: Metal Spacing | srcs: obstruction:  net:clock_delay_net_11_0 | bbox = (43.9680, 215.4000) - (43.9920, 215.4130) on Layer M5
     violation type: Short | srcs: obstruction:  net:net7824 | bbox = (43.3920, 169.8610) - (43.4160, 171.1070) on Layer M5

  with four other markers of the same two nets at the same places (end of line and keep-out).

Run 20, stopped in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit c4c7b19 had a first form of the frames: four blockages around each wide trunk shape, with nothing cut out. On run 19's final database that form too marked only the two nets, but in the ECO the frames also met the trunk's own vias and jogs. The clock pass of run 20 ended with no marker, and its first pass had read 20 more M5 markers than run 19's (144 against 124: 17 shorts and 17 spacings on M5). The router had taken up and rerouted the three trunk nets, which it does to mend a marker although the ECO holds every clock net it does not change as fixed::

   net                 shapes  wide shapes  length (um)      shapes  wide shapes  length (um)
                       run 19, before the ECO              run 20, after the clock pass
   clock_trunk_net_0        7            2       82.770          25            4       85.640
   clock_trunk_net_1       18            4      147.735          83           12      164.018
   clock_trunk_net_2       13            3       85.158          78            7      107.022

``scripts/clock_check.tcl`` on the database after that pass, with its extraction, read the insertion delay at 358.9 ps at SS (limit 350) and a tree cell input at 90.1 ps at TT (``clock_delay_2_0/A``, limit 56); the timing pass then began at setup -3.08 ps and hold -4.60 ps, against -1.23 and -2.55 ps in run 19, and inserted 416 hold buffers. The run was stopped there, and the frames were cut clear of existing shapes (commit 42e8c8a).

The ECO on run 19's routed database
-----------------------------------

``flow/eco.tcl`` of commit 42e8c8a ran its three passes, their reports and the GDS on a copy of run 19's routed database (eight threads; the timing pass beside run 21's detailed routing), then ``signoff run --only routing,electrical,slack`` on the result (four threads)::

   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        42 of 42 items passed, 199 s
   PASS  routing      6 of 6 items passed, 333 s
   figures: wire_length_um=3.8713e+05 period_ns=0.893 setup_slack_ns=0.020578 hold_slack_ns=0.009315

The clock pass's first routing pass read 124 markers, as run 19's did, and ended with none (124, 52, 52, 4, 4, 0). The trunk nets kept their shapes: 7, 18 and 13 shapes and 82.770, 147.735 and 85.158 um after the pass, as before it. The timing pass began where run 19's did (setup -1.23 ps, hold -2.55 ps), repaired setup to 30 ps and hold to 10 ps, and took out 136 wires::

   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 30.05 ps, hold 10.01 ps.
   [INFO FLW-0946] 123 cells new, resized or moved, 232 nets changed.
   [INFO FLW-0933] 136 of 55765 signal wires taken out for rerouting.
   [INFO FLW-0957] 64 frame blockages around the kept trunk wires.

Its routing went 745, 52, 44, 3, 3, 0 markers. After the reroute and extraction setup read +20.58 ps, and the hold pass found nothing to repair (``FLW-0932``).

The worst ``func`` setup path at SS after this ECO, from ``make worst-paths``' script on the result, runs from ``u_stream_in.beat_valid`` to ``u_cal_table.write_data[0][115]`` (+20.6 ps): an ``AND3x4`` drives 30.0 fF in 202.9 ps, then a ``BUFx10`` and a slew buffer that the ECO added (``load_slew7808``, 79.6 ps). Repair measured 30.05 ps before rerouting, on the extracted wires of unchanged nets and none for the nets it had made; the new nets' wires took the rest. The same endpoint read +20.5 ps in run 19, where the worst path was the chained input ``slot_w_row[1]``, now above 28 ps.

Run 21, stopped in the hand-off
-------------------------------

``make signoff`` at 42e8c8a: the flow and the ECO, as in the trial above, in 89 minutes, the ECO in 41 minutes (its two routings 14.6 and 14.1 minutes). ``make handoff`` then failed its check of the views' constraints at all four mode and corner pairs::

   FAIL func SS: jabugo_bmd_func_SS.sdc read with no error or warning (2: Warning 1655: .../handoff/jabugo_bmd_SS.spef line 3194765, scan_in[7] not connected to net port_buffer_net_7.)

The ECO had moved the port ``scan_in[7]`` onto a new net, ``port_buffer_net_7``, and left its old net, named ``scan_in[7]`` after the port, on the buffer's output. The netlist writer names a port's net after the port, so the netlist drove the input port from ``port_buffer_7``::

   BUFx4f_ASAP7_75t_R port_buffer_7 (.A(net7891),
       .Y(scan_in[7]));

Sign-off's ``electrical`` check, which passed on the trial, reads the database, not the netlist. Commit 75f273b keeps the port on its net and moves the loads to the buffer's output; the same code, run on run 21's routed database and written out, gives ``port_buffer_7 (.A(scan_in[7]), .Y(port_buffer_net_7))`` and the flop's ``SI`` on ``port_buffer_net_7``. The output ports' buffers, which move the port, were written as ``assign`` statements in runs 18 to 21 and pass the same check.

Run 22
------

The flow before the ECO read run 19's figures again (``FLW-0931`` of the clock pass: setup -1.51 ps, hold -9.53 ps, 216 slews). The ECO, from the copy of the routed database to the GDS, took 43.2 minutes on eight threads with nothing beside it::

   clock pass    [INFO FLW-0933] 4 of 55763 signal wires taken out for rerouting.
                 [INFO FLW-0957] 64 frame blockages around the kept trunk wires.
                 markers 124, 52, 52, 4, 4, 0; routing 15.4 minutes
   timing pass   [INFO FLW-0931] Before the ECO: setup -1.23 ps, hold -2.55 ps, 216 slew and 0 capacitance misses.
                 [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
                 [INFO RSZ-0032] Inserted 67 hold buffers.
                 [INFO FLW-0934] After repair, before rerouting: setup 30.05 ps, hold 10.01 ps.
                 [INFO FLW-0933] 136 of 55765 signal wires taken out for rerouting.
                 markers 746, 53, 44, 3, 3, 0; routing 14.3 minutes
   hold pass     [INFO FLW-0931] Before the ECO: setup 20.71 ps, hold 9.32 ps, 0 slew and 0 capacitance misses.
                 [INFO FLW-0932] Nothing to repair in the hold pass, the routed database is kept as it is.

Stages
~~~~~~

From the times of the flow's logs and results.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18 (minutes)
     - Run 19 (minutes)
     - Run 22 (minutes)
   * - Synthesis
     - 1.7
     - 2.1
     - 1.4
   * - Floorplan and placement
     - 6.6
     - 7.0
     - 4.8
   * - Tree
     - 5.0
     - 4.3
     - 2.7
   * - Global routing
     - 3.8
     - 3.9
     - 2.8
   * - Detailed routing (no marker)
     - 42.4
     - 42.7
     - 29.6
   * - Fill and final report
     - 3.3
     - 4.2
     - 3.4
   * - ECO with its reports and GDS
     - 100.7
     - 57.4
     - 43.2
   * - Hand-off, sign-off run and our own checks
     - 49.5
     - 42.4
     - 34.1

Run 19 ran beside an ECO trial and run 22 alone, which accounts for part of the difference in every stage; the flow before the ECO is the same.

Against run 18
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.0)
     - Run 22 (release 1.1)
   * - Hold buffers (``make hold-buffers``)
     - 8,997
     - 1,960
   * - of them before macro inputs
     - 1,003 before 953 inputs
     - 59 before 59 inputs
   * - of them before scan inputs
     - 4,472 before 2,801 inputs
     - 108 before 108 inputs
   * - of them added by the ECO
     - 77 (47 in the timing pass, 30 in the hold pass)
     - 67, all in the timing pass
   * - Scan inputs fed from another leaf (``make scan-hold-causes``)
     - 3,750 (rebuild, at the tree)
     - 291 (final database)
   * - ECO: wires taken out
     - 62,797 and 62,862, every signal wire twice
     - 4 and 136; the hold pass found nothing
   * - ECO with its reports and GDS, eight threads
     - 100.7 minutes
     - 43.2 minutes
   * - Setup at SS, ``func`` and ``shift``
     - +28.0 ps, +2,040 ps
     - +20.7 ps, +2,098 ps
   * - Hold at FF
     - +9.7 ps
     - +9.3 ps
   * - Insertion delay and skew at SS (``make clock-check``)
     - 332.0 ps, 45.3 ps
     - 332.4 ps, 43.5 ps
   * - Port registers from the mean, SS and FF (``make clock-check``)
     - 15.5 ps, 9.9 ps
     - 16.2 ps, 10.8 ps
   * - Clock slew at TT, sign-off
     - 53.2 ps
     - 50.9 ps
   * - Worst clock input at TT before the ECO (``make routed-clock-check``)
     - 48.9 ps
     - 64.5 ps, 13 inputs over 56 ps (fails)
   * - Static IR drop, VDD and VSS
     - 1.46%, 1.63%
     - 1.46%, 1.63%
   * - Power on the workload at TT
     - 94.34 mW
     - 93.78 mW
   * - of it fakeram cells (typical view), clock network, combinational, sequential
     - 57.85, 10.63, 11.27 mW, not read
     - 57.85, 10.71, 10.23, 14.98 mW
   * - Standard-cell area (sign-off)
     - 8,131.37 um2
     - 7,672.65 um2
   * - Cells without fill, taps and macros included
     - 65,467
     - 58,434
   * - Design area, macros included
     - 14,237 um2
     - 13,779 um2
   * - Wire length (sign-off)
     - 367,970 um
     - 387,135 um
   * - SLVT share (``make slvt-check``)
     - 6.29% of 61,869 standard cells
     - 7.16% of 54,836 standard cells
   * - Two-instance views against flat timing, setup and hold, SS, TT, FF
     - 8.0 and 8.3, 5.7 and 4.8, 4.2 and 3.5 ps
     - 8.1 and 9.1, 5.9 and 5.8, 4.3 and 3.8 ps

Power fell by 0.56 mW, 0.6%. The fakeram cells' share is the same typical view in both runs. Combinational power, where the hold buffers lie, fell by 1.04 mW, and the clock network rose by 0.08 mW with the ECO's two clock splits; no more saving than this is claimed. Run 18's sequential share was not read from its report.

Our own checks
~~~~~~~~~~~~~~

- ``make scan-flush``: eight chains of 1,030 and 1,031 flops, 8,246 flops, flushed in simulation (``FLUSH PASS``).
- ``make clock-check``: insertion 332.4 ps and skew 43.5 ps at SS, port registers within 16.2 ps of the mean at SS and 10.8 ps at FF, every clock input at TT within 50.9 ps (registers), 15.9 ps (macros), 20.2 ps (clock gates) and 50.7 ps (tree cells).
- ``make routed-clock-check``, before the ECO: fails, with 12 register clock pins over 56 ps at TT (worst 64.5 ps at ``u_cal_table.macro_address[0][7]``) and one tree cell input at 58.1 ps (``clock_cut_67/A``); the ECO's clock pass moves all 13.
- ``make hold-classes`` before the ECO, ``func`` at FF: 8 scan endpoints under 10 ps (1 under 0, worst -2.46 ps), 44 macro inputs (worst +6.04 ps), 5 functional (3 under 0, worst -9.53 ps), no chained or other input; the same as run 19.
- ``make hold-buffers``: 1,960 hold buffers, 59 before 59 macro inputs and 108 before 108 scan inputs; both limits pass.
- ``make scan-hold-causes``: 291 scan inputs fed from another leaf, 100 of them with one hold buffer each; 8 of the 11 scan inputs of the port class (a chain's first flop, or one fed through a cell that is not a scan flop) with one each.
- ``make hold-drift``: as in run 19 (the same databases up to the ECO): the 5th percentile of the 4,535 endpoints under 20 ps at the tree moved by -2.40 ps to the routed database.
- ``make two-instance``: all 149 chained nets pass at SS, TT and FF.
- ``make xcheck``: ``XCHECK PASS``.
- ``make slvt-check``, which is not part of ``make signoff`` and was run after it on this build: 7.16% of 54,836 standard cells (limit 25%).

Worst paths
~~~~~~~~~~~

``make worst-paths`` on the final database; ``runs/22_worst_paths.txt`` holds the worst ``func`` setup path at SS and hold path at FF in full::

   func SS, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         1034.8  972.0   62.8 (MET)
   func SS, setup:        u_cal_table.write_data[0][115]$_DFFE_PP_/D             1145.5 1124.8   20.7 (MET)
   func SS, hold:         u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.2  355.4   21.2 (MET)
   shift SS, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3133.0 3070.2   62.8 (MET)
   shift SS, setup:       u_stream_in.skid_data[8]$_DFFE_PP_/D                   5242.6 3144.3 2098.3 (MET)
   shift SS, hold:        u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.2  355.4   21.2 (MET)
   func FF, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN          930.6  782.9  147.7 (MET)
   func FF, setup:        u_halo.in_data_q[0][32]$_DFF_P_/D                      1046.4  845.8  200.6 (MET)
   func FF, hold:         u_lane[8].u_arith.product_s7[29]$_DFF_P_/SI             235.9  245.2    9.3 (MET)
   shift FF, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3028.8 2881.1  147.7 (MET)
   shift FF, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5157.1 2892.2 2264.9 (MET)
   shift FF, hold:        u_lane[8].u_arith.product_s7[29]$_DFF_P_/SI             235.9  245.2    9.3 (MET)

The worst ``func`` setup path at SS is the functional path of the ECO trial above (an ``AND3x4`` at 30 fF and the ECO's slew buffer ``load_slew7808``). The chained input ``slot_w_row[1]``, run 19's worst, is no longer among the worst. Sign-off's ``setup_slack_shift_SS_ns`` (62.8 ps) is the recovery check from ``rst_n``.

Not run
~~~~~~~

- ``make slvt-check`` is not part of ``make signoff``; it was run by hand on this build.
- A detailed routing of either probe below.

Clock splits after global routing, not finished
-----------------------------------------------

The ECO's clock pass costs one routing call (14.6 minutes in run 21) for 4 wires. It moves the loads of two nets: the leaf ``clknet_leaf_38_clock_south_tap_net``, whose 30 registers lie in four groups up to 47 um apart, and the upper net ``clock_north_tap_net``. Their worst load slew at each stage, read in OpenSTA sessions on run 19's databases (the sessions' scripts are not kept in the repository):

.. list-table::
   :header-rows: 1

   * - Net
     - Tree stage, placement parasitics, SS
     - Global routing parasitics, SS
     - Routed, extracted, SS
     - Routed, extracted, TT
   * - ``clknet_leaf_38_clock_south_tap_net``
     - 43.7 ps
     - 66.0 ps
     - 67.0 ps
     - 64.5 ps
   * - ``clock_north_tap_net``
     - 50.7 ps
     - 52.1 ps
     - 61.5 ps
     - 58.1 ps

The global router's parasitics see the leaf's slew that the tree stage's do not. A split of the same kind as the ECO's, made after global routing (a ``POST_GLOBAL_ROUTE_TCL`` script) at 50 ps at SS on run 19's tree database, moved 48 loads of 11 nets, but a copy of the north tap's buffer, placed among its slow load, lengthened the tap's input net to 62.2 ps. A second form gave the upper nets the trunk's rule instead of a copy; its detailed routing, the only test of it, was stopped by the memory guard beside run 20's ECO and not run again. The ECO's time stays missed (below).

Scan order by location within a leaf, a probe
---------------------------------------------

Run 19's wire came out 5.2% longer than release 1.0's. The flops of a leaf are chained from the latest clock arrival to the earliest, which zigzags across a leaf of up to 100 um. A probe ran the tree stage (four threads) and global routing from run 19's placed database with one change to ``flow/scan_order.tcl``: within a leaf, the chain goes to the nearest flop not yet chained (Manhattan distance), from the flop where the chain stands. It is not part of this release; a release with it moves the wire by more than the record's 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (latest clock first, eight threads)
     - Probe (nearest flop first, four threads)
   * - Hold buffers at the tree (``make hold-buffers`` on ``4_cts.odb``)
     - 1,894 (59 before macro inputs, 99 before scan inputs)
     - 2,003 (88, 132)
   * - Wire after global routing (``GRT-0018``)
     - 480,692 um
     - 459,996 um (-4.3%)

The rebuild of release 1.0 read 466,009 um after global routing. The probe ran on four threads where run 19 ran on eight, and its macro inputs, which the scan order does not touch, took 29 more buffers, which points to the thread count moving the hold repair by tens of buffers (not tested); the probe's scan inputs took 33 more. Its detailed routing and timing after routing were not run.
