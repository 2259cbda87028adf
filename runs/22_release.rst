Release 1.1: runs 20 to 22
==========================

Run 22, ``make signoff`` from a fresh clone at commit 16656dd with an empty build folder and eight threads, had not ended when this record was first written; its result follows in the section Run 22.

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

Not ended at the time of writing.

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
