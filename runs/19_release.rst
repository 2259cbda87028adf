Release 1.1: hold buffers and an ECO that keeps the routed wires
================================================================

``make signoff`` ran in one piece from a fresh clone at commit 102d5fb, with an empty build folder and eight threads, in 2 hours 44 minutes (against 3 hours 27 minutes for run 18). It exited with status 1: sign-off failed three checks, and our own ``make routed-clock-check`` failed; every other own check passed::

   FAIL  electrical   12 of 13 items passed, 127 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  routing      5 of 6 items passed, 642 s
           fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: clock_delay_net_11_0 and clock_trunk_net_2 at 43.956 215.382 um, clock_trunk_net_2 and net7824 at 43.380 170.484 um
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL jabugo_bmd (not signed off): 26 passed; failed: routing, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``electrical``: ``scan_in[7]`` feeds the first flop of chain 7 with no buffer between. The port had no buffer of its own at placement in release 1.0 either; there the flop's scan input took hold buffers at the tree, which count as a buffer. After the reorder the chain's first flop needs none. ``flow/eco.tcl`` now gives such an input port a buffer of its own, as it did for output ports; on run 19's routed database its timing pass, run up to the reroute, named ``scan_in[7]`` alone (``FLW-0949``). A full run with it has not been made.
- ``routing``: two M5 spacings at the wide clock trunk wire, with ``clock_delay_net_11_0``, which the ECO's clock pass gave a new load (its split buffer) and routed again, and ``net7824``, a net that the ECO made. ``scripts/wire_diff.py`` on the DEF before and after the ECO first read the trunk as moved; its shapes are the same, and only the ``TAPER`` marks of its M1 and M2 stubs differ. ``flow/eco.tcl`` now holds every clock net that the ECO does not change as fixed while it routes; a trial of the ECO with both fixes on a copy of run 19's routed database (below) shows that this does not mend it.
- ``record``: cell area (7,668.7 against 8,131.4 um2) and wire length (387,109 against 367,970 um) moved by more than 2%, as this release means them to. ``signoff run --record`` on run 19's build then wrote ``runs/signoff.csv`` (below).
- ``signoff run signoff/jabugo_bmd.toml --record`` (its own ``--out``, six threads) on run 19's build wrote ``runs/signoff.csv`` with run 19's figures; its verdict is the same but for the record::

     N/A   record       16 figures were written to runs/signoff.csv, not compared
     SIGNOFF FAIL jabugo_bmd (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  A clean run with the two fixes below changes one port buffer and the routing beside the held clock nets, so it is expected within 2% of these figures; that is an expectation, not a result.
- ``make routed-clock-check``, on the routed database before the ECO: 12 register clock pins over 56 ps at TT (worst 64.5 ps) and one tree cell input at 58.1 ps. The ECO's clock pass moved 13 loads, and after it every clock input is within 50.9 ps (``make clock-check`` passes). In run 18 the check passed before the ECO at 48.9 ps.

A rebuild of release 1.0
------------------------

Release 1.0's database was not at hand, so its flow was run again from a clone at commit 4360f23, whose flow files are those of 729d543 (run 18), to routing and the final report (``make route`` and ``make final``, eight and four threads). Its tree stage gave the same hold repair as run 18's (8,920 hold buffers at the tree, where run 18's ECO then added 77 to reach 8,997) and its ECO's timing pass read the same figures as run 18's (below). Every breakdown in this section was made on this rebuild.

Scan inputs by leaf
~~~~~~~~~~~~~~~~~~~

``scripts/scan_hold_causes.tcl`` on the rebuild's tree-stage database (``4_cts.odb``, placement parasitics, FF, ``func``, target 15 ps, the tree's margin then). It follows each scan input back through its hold buffers to the flop that launches it and compares the two flops' clock leaves, the skew between their clocks (capture minus launch), and the slack the pair would have without the buffers and without the skew (the chain's delay is taken out and the direct wire is not added back, so that slack reads up to a few ps low)::

   Scan inputs at FF, func, placement parasitics, target 15 ps: 8246
   leaf        4485 scan inputs,   358 with   399 hold buffers; buffered: mean skew   -0.0 ps, mean slack on one leaf without buffers  +14.1 ps
   cross-skew  1053 scan inputs,    55 with    56 hold buffers; buffered: mean skew   +4.1 ps, mean slack on one leaf without buffers  +17.1 ps
   cross-own   2697 scan inputs,  2359 with  3916 hold buffers; buffered: mean skew   -2.8 ps, mean slack on one leaf without buffers   +9.0 ps
   port          11 scan inputs,     8 with    35 hold buffers; buffered: mean skew   +0.0 ps, mean slack on one leaf without buffers  -42.4 ps

``leaf``: launch and capture flop on one leaf. ``cross-skew``: on two leaves, and the pair would meet the target on one leaf. ``cross-own``: on two leaves, and the pair misses the target even with the mean skew taken out. ``port``: the chain's first flop, or a flop fed through a cell that is not a scan flop.

3,916 of the 4,406 hold buffers before scan inputs stood on 2,359 scan inputs fed from another leaf, though their launch clock came on average 2.8 ps after the capture clock. A pair on one leaf shares the whole tree down to the leaf wire, so the 5% early and late derates on the clock path cancel along it; between leaves they act on the branches below the last common buffer, and the pair loses about 5 ps (+9.0 against +14.1 ps). Only 358 of the 4,485 pairs on one leaf needed a buffer, at +14.1 ps on average, just under the 15 ps target. The chains' inputs from the ports (``port``) need their buffers whatever the order.

Hold from the tree to the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_endpoints.tcl`` wrote the hold slack at FF of every endpoint under 60 ps, on the tree-stage database with placement parasitics and on the routed database before the ECO with the flow's extraction, in the flow's constraints (``scan_en`` free). ``scripts/hold_drift.py`` compares the two::

   Endpoints under 20 ps at the tree stage; change in hold slack to the routed database (ps)
   class       endpoints    mean  5th pct  1st pct   worst
   chained            58   -2.01    -6.23    -7.08   -7.08
   functional        330   +3.28    -2.52    -5.48   -6.52
   macro             539   +3.28    -3.01    -6.24  -10.84
   port               52   -1.41    -4.01    -4.74   -4.74
   scan             3516   -0.14    -2.93    -7.70  -13.43
   all              4495   +0.48    -3.08    -7.12  -13.43
   0 endpoints under the window at the tree stage stand above the routed file's limit

With a window of 30 ps (10,101 endpoints) the 5th percentile of all classes is -3.59 ps and the worst -20.17 ps (a scan input). On the routed database 46 endpoints stood under the ECO's 10 ps and none under 0 (worst +3.42 ps). The tree stage's margin follows from the 20 ps window (specification, section Hold repair): the ECO's 10 ps plus 3.1 ps, 13 ps.

The ECO on the rebuild
~~~~~~~~~~~~~~~~~~~~~~

The ECO's timing pass, with the incremental wires of this release, on the rebuild's routed database (four threads)::

   [INFO FLW-0931] Before the ECO: setup 27.29 ps, hold 3.42 ps, 67 slew and 0 capacitance misses.
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 27.29 ps, hold 10.16 ps.
   [INFO FLW-0946] 67 cells new, resized or moved, 132 nets changed.
   [INFO FLW-0933] 67 of 62797 signal wires taken out for rerouting.

Detailed routing then ran on the whole block, as it does for any call (``7_eco_timing_route.log``, four threads). Pin access took 6.5 minutes. The first three passes route only the nets without wires and leave every net that kept its wires alone; the first of them sweeps every tile of the block and took 15.1 minutes, as long as a first pass of a full route on four threads::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 663.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     12      0      7      0
   EOL                  0      6      0     15      0      3      0      0
   Metal Spacing       18     52      0     29      0      1      0      0
   Recheck              0     84      0     42      0     13      0      5
   Short                0     93     12    117      0     12      2     17
   eolKeepOut           0     48      0     63      0      9      0      3
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 83.
   Viol/Layer          M1     M2     M3
   EOL                  0      0      1
   Metal Spacing       17     44      7
   Short                0      5      2
   eolKeepOut           0      3      4
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 5th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 02:19:01, elapsed time = 00:37:09, memory = 20210.32 (MB), peak = 21971.25 (MB)

The 663 markers of the first pass are where the new nets had to pass wires that the router may not move in its first three passes: shorts and spacing on M2 and M3 beside the new routes, end-of-line keep-outs, and 18 spacing markers on M1, which carries no wire in this block, so they stand at pins or via landings (where they stood was not read). Once the passes that mend markers may move any net in a marked tile (the guides and stubborn tiles passes), three passes and 3.7 minutes took them to none. Run 12's attempt had also taken out the wires of every cell in a row around each changed cell and stalled at 120 markers for 60 passes; what differed there (the clock splits of that ECO moved 79 clock loads, and it ran on run 12's tree) was not isolated. The detailed router reported 367,993 um of wire after this route against 367,931 um after the rebuild's own detailed routing. ``scripts/wire_diff.py`` compared the nets' routing in the DEF of the rebuild's routed database and of the database after this pass::

   62989 nets in both files, 62820 with the same wires, 169 with other wires (0 without wires after)
   0 nets only before, 65 only after

The 169 are the 67 nets whose wires the ECO took out and 102 that the passes mending markers moved; the 65 new nets are the 47 hold buffers', the 11 slew buffers' and the 7 port buffers' outputs. After the final report's extraction of that database, the ECO's hold pass found nothing to repair, where run 18's timing pass, after its full reroute, had left 21 slews and hold at +3.58 ps and needed a hold pass with its own full reroute::

   [INFO FLW-0931] Before the ECO: setup 26.57 ps, hold 7.21 ps, 0 slew and 0 capacitance misses.
   [INFO FLW-0932] Nothing to repair in the hold pass, the routed database is kept as it is.

Probes at the tree stage
------------------------

Each probe ran the tree stage (``make cts``, four threads) from the rebuild's placed database, so they differ only in the tree stage's script and settings. Counts from ``make hold-buffers`` on each ``4_cts.odb``; setup and hold are the flow's worst slacks after repair, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Probe
     - Hold buffers (before macro inputs, before scan inputs)
     - Setup, hold at the tree (ps)
     - Note
   * - Rebuild of release 1.0: stitch by location, ``BUFx2``, 15 ps
     - 8,920 (1,000 before 950, 4,406 before 2,780)
     - +16.93, +14.63
     -
   * - A: chains stitched again by leaf after the tree
     - 5,892 (1,009 before 964, 591 before 484)
     - +16.93, +14.73
     - 2,089 endpoints under 15 ps before repair, against 4,458
   * - B: A with ``HB4xp67`` allowed, no setup guard
     - 2,239 (132, 378)
     - +3.48, +4.24
     - repair stopped short of its margin (RSZ-0064) where the 70 ps of a buffer at SS exceeded the setup slack
   * - C: A with ``HB4xp67`` first behind a 20 ps setup guard, then ``BUFx2``
     - 2,282 (132, 378); 2,234 ``HB4xp67`` and 48 ``BUFx2``
     - +16.93, +14.77
     - global route 481,709 um against 466,009 um (+3.4%), no overflow; detailed route ended with no marker
   * - D: C with the margin at 13 ps (this release)
     - 1,894 (59, 99)
     - +16.93, +12.62
     -

On probe A, ``scripts/scan_hold_causes.tcl`` read::

   leaf        7949 scan inputs,   360 with   382 hold buffers; buffered: mean skew   -0.0 ps, mean slack on one leaf without buffers  +14.1 ps
   cross-skew   148 scan inputs,     4 with     4 hold buffers; buffered: mean skew  +19.6 ps, mean slack on one leaf without buffers  +19.1 ps
   cross-own    141 scan inputs,   113 with   177 hold buffers; buffered: mean skew   +1.4 ps, mean slack on one leaf without buffers  +12.8 ps
   port           8 scan inputs,     7 with    28 hold buffers; buffered: mean skew   +0.0 ps, mean slack on one leaf without buffers  -42.4 ps

The chains now cross between leaves 289 times (about 36 leaves or pieces of leaves a chain, ``FLW-0954``), against 3,750 before.

Why chains of buffers
~~~~~~~~~~~~~~~~~~~~~

OpenROAD's hold repair picks one buffer cell a call, the allowed buffer with the most hold delay per area (``RepairHold::findHoldBuffer``), and inserts it at the first driver on the failing path whose loads it can take. With the platform's barred list that is ``BUFx2``, about 15 ps at FF and 29 ps at SS, so an input that needs 130 ps at FF takes a chain of nine: the worst ``func`` setup path of run 18, ``slot_w_row[11]``, carried nine buffers worth 261.6 ps at SS. The kit's ``HB4xp67`` gives about 35 ps at FF and 70 ps at SS, in the area of 1.4 ``BUFx2``. It does not improve the ratio of SS to FF delay (2.0 against 1.9), so it saves cells and area, not setup: the setup guard keeps it off paths where its delay at SS would take setup under 20 ps, and ``BUFx2`` mends those as before. Repair puts the buffers of a chained input right after the port, the first driver on the path, so the same buffers serve the block alone and the two-instance check.

The ECO of run 19
-----------------

From the ECO's logs. The clock pass moved 13 clock loads, and the routing of its 4 changed wires took 22.4 minutes on eight threads, of which 3.0 were pin access and 18.9 the first two passes over the whole block::

   [INFO FLW-0931] Before the ECO: setup -1.51 ps, hold -9.53 ps, 216 slew and 0 capacitance misses.
   [INFO FLW-0940] 2 clock nets with loads over 56 ps, 13 loads.
   [INFO FLW-0943] clock_north_tap_net: 1 clock pins onto clock_split_0.
   [INFO FLW-0943] clknet_leaf_38_clock_south_tap_net: 12 clock pins onto clock_split_1.
   [INFO FLW-0946] 2 cells new, resized or moved, 6 nets changed.
   [INFO FLW-0933] 4 of 55763 signal wires taken out for rerouting.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 52.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:38:17, elapsed time = 00:22:23, memory = 20024.79 (MB), peak = 22267.04 (MB)
   [INFO FLW-0947] Routing of the changed nets ended with 0 markers.

The timing pass repaired the slews first, then hold, and routed 38 wires again in 17.2 minutes; the hold pass found nothing::

   [INFO FLW-0931] Before the ECO: setup -1.23 ps, hold -2.55 ps, 216 slew and 0 capacitance misses.
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 17 nets.
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 13.63 ps, hold 10.01 ps.
   [INFO FLW-0946] 43 cells new, resized or moved, 79 nets changed.
   [INFO FLW-0933] 38 of 55765 signal wires taken out for rerouting.
   [INFO DRT-0199]   Number of violations = 616.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0947] Routing of the changed nets ended with 0 markers.

   [INFO FLW-0931] Before the ECO: setup 13.58 ps, hold 9.42 ps, 0 slew and 0 capacitance misses.
   [INFO FLW-0932] Nothing to repair in the hold pass, the routed database is kept as it is.

Even four changed wires gave 124 markers in the first pass, and 38 gave 616, so most of the first pass's markers do not scale with the change. Every call of the detailed router does pin access for the whole block (3 minutes) and sweeps every tile in each of its first two passes (8 to 10 minutes each on eight threads) whatever it has to route; the passes that mend markers then take a minute or two. That sets the ECO's time: 57.4 minutes on eight threads with its reports and GDS, against 100.7 in run 18 and the 30 asked. Which markers of the first pass stand on wires that no change touched was not read; their report is written only at the end of a routing.

The pre-ECO figures are worse than the rebuild's (setup +27.29 ps, hold +3.42 ps, 67 slews): 216 input pins at SS over the slew limit less 10%, driven by placement's ``BUFx10``, ``BUFx6f`` and ``BUFx5`` and by scan flops, not by hold buffers. The worst setup path before the ECO, from ``u_stream_in.beat_valid`` to ``u_cal_table.write_data[0][115]``, has no hold buffer and read +98.6 ps at the tree in both run 19 and the rebuild; routed, its ``BUFx10`` net took 179 ps to the far ``NAND2x1`` (-1.5 ps), where the rebuild's ECO had split that net for slew. The total wire length after detailed routing is 387,140 um against 367,931 um in the rebuild (+5.2%), and 480,692 um against 466,009 um after global routing (+3.2%). The flops of a leaf run from the latest clock to the earliest, not by location, which lengthens the scan wires inside a leaf; that, and the routes it displaces, is the likely cause, and was not separated from others.

The ECO with the two fixes, on run 19's routed database
--------------------------------------------------------

``flow/eco.tcl`` of commit 569a77d ran its three passes, their reports and the GDS on a copy of run 19's routed database (six threads, beside other runs), then ``signoff run --only routing,electrical``. The timing pass named ``scan_in[7]`` as its one unbuffered input (``FLW-0949``), held 480 clock nets fixed (``FLW-0956``), took out 39 wires, and routed them in 24.5 minutes to no marker (697, 46, 43, 3, 3, 0); the hold pass found nothing (setup +13.47 ps, hold +9.42 ps in the ECO's reading)::

   PASS  electrical   13 of 13 items passed, 189 s
   FAIL  routing      5 of 6 items passed, 551 s
           fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: clock_delay_net_11_0 and clock_trunk_net_2 at 43.956 215.382 um, clock_trunk_net_2 and net7824 at 43.380 170.484 um

The port buffer mends ``electrical``. The two spacings stay where they were. The trunk's shapes are the same as before the ECO (only the ``TAPER`` marks of its M1 and M2 stubs are gone from its DEF), so holding it did not matter: both neighbours are nets that the ECO changes. ``clock_delay_net_11_0`` feeds the clock split that the clock pass adds (``clock_split_0``) and is routed again, and ``net7824`` is a net that the ECO makes. The router keeps them at the trunk rule's spacing (0.072 um), and sign-off holds the 0.12 um trunk to the kit's spacing for its width. A fix would give the trunk rule the kit's spacing for that width, or keep the ECO's new routes off the trunk; neither has been tried.

Stages
------

From the times of the flow's results and logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18 (minutes)
     - Run 19 (minutes)
   * - Synthesis
     - 1.7
     - 2.1
   * - Floorplan and placement
     - 6.6
     - 7.0
   * - Tree, with the scan order and two-step hold repair
     - 5.0
     - 4.3
   * - Global routing
     - 3.8
     - 3.9
   * - Detailed routing (no marker)
     - 42.4
     - 42.7
   * - Fill and final report
     - 3.3
     - 4.2
   * - ECO with its reports and GDS
     - 100.7
     - 57.4
   * - Hand-off, sign-off run and our own checks
     - 49.5
     - 42.4

Against run 18
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (release 1.0)
     - Run 19
   * - Hold buffers (``make hold-buffers``)
     - 8,997
     - 1,907
   * - of them before macro inputs
     - 1,003 before 953 inputs
     - 59 before 59 inputs
   * - of them before scan inputs
     - 4,472 before 2,801 inputs
     - 107 before 107 inputs
   * - of them added by the ECO
     - 77 (47 in the timing pass, 30 in the hold pass)
     - 13, all in the timing pass
   * - Scan inputs fed from another leaf (``make scan-hold-causes``)
     - 3,750 (rebuild, at the tree)
     - 291 (final database)
   * - ECO: wires taken out
     - 62,797 and 62,862, every signal wire twice
     - 4 and 38; the hold pass found nothing
   * - ECO with its reports and GDS, eight threads
     - 100.7 minutes
     - 57.4 minutes
   * - Setup at SS, ``func`` and ``shift``
     - +28.0 ps, +2,040 ps
     - +16.8 ps, +2,099 ps
   * - Hold at FF
     - +9.7 ps
     - +9.4 ps
   * - Insertion delay and skew at SS (``make clock-check``)
     - 332.0 ps, 45.3 ps
     - 332.2 ps, 43.5 ps
   * - Port registers from the mean, SS and FF (``make clock-check``)
     - 15.5 ps, 9.9 ps
     - 16.3 ps, 10.6 ps
   * - Clock slew at TT, sign-off
     - 53.2 ps
     - 50.9 ps
   * - Worst clock input at TT before the ECO (``make routed-clock-check``)
     - 48.9 ps
     - 64.5 ps, 13 inputs over 56 ps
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
     - 7,668.67 um2
   * - Cells without fill, taps and macros included
     - 65,467
     - 58,380
   * - Design area, macros included
     - 14,237 um2
     - 13,775 um2
   * - Wire length (sign-off)
     - 367,970 um
     - 387,109 um
   * - SLVT share (``make slvt-check``)
     - 6.29% of 61,869 standard cells
     - 7.12% of 54,782 standard cells
   * - Two-instance views against flat timing, setup and hold, SS, TT, FF
     - 8.0 and 8.3, 5.7 and 4.8, 4.2 and 3.5 ps
     - 8.1 and 9.1, 5.9 and 5.7, 4.3 and 3.8 ps

Power fell by 0.56 mW, 0.6%. The fakeram cells' share is the same typical view in both runs. Combinational power, where the hold buffers lie, fell by 1.04 mW, and the clock network rose by 0.08 mW with the ECO's two clock splits; no more saving than this is claimed. Run 18's sequential share was not read from its report.

Our own checks
--------------

- ``make scan-flush``: eight chains, 1,030 flops in chains 0 and 4 and 1,031 in the others, 8,246 flops, every flop but the four synchronizer flops, flushed in simulation (``FLUSH PASS``).
- ``make clock-check``: insertion 332.2 ps and skew 43.5 ps at SS, port registers within 16.3 ps of the mean at SS and 10.6 ps at FF, every clock input at TT within 50.9 ps (registers), 15.9 ps (macros), 20.1 ps (clock gates) and 50.7 ps (tree cells, ``clock_trunk_2/A``).
- ``make routed-clock-check``, before the ECO: fails, as above.
- ``make hold-classes`` before the ECO, ``func`` at FF: 8 scan endpoints under 10 ps (1 under 0, worst -2.46 ps), 44 macro inputs (worst +6.04 ps), 5 functional (3 under 0, worst -9.53 ps), no chained or other input.
- ``make hold-buffers``: 1,907 hold buffers, 59 before 59 macro inputs and 107 before 107 scan inputs; both limits pass.
- ``make scan-hold-causes`` on the final database (extracted parasitics, target 13 ps)::

     leaf        7944 scan inputs,     0 with     0 hold buffers; buffered: mean skew   +0.0 ps, mean slack on one leaf without buffers   +0.0 ps
     cross-skew   167 scan inputs,     8 with     8 hold buffers; buffered: mean skew   +7.3 ps, mean slack on one leaf without buffers  +13.5 ps
     cross-own    124 scan inputs,    92 with    92 hold buffers; buffered: mean skew  +11.8 ps, mean slack on one leaf without buffers   +0.7 ps
     port          11 scan inputs,     7 with     7 hold buffers; buffered: mean skew   +0.0 ps, mean slack on one leaf without buffers  -39.1 ps

- ``make hold-drift``, from run 19's tree stage to its routed database::

     class       endpoints    mean  5th pct  1st pct   worst
     chained            46   +2.79    -2.34    -3.47   -3.47
     functional        271   +3.21    -2.89    -7.63  -23.47
     macro             302   +0.71    -6.57    -7.21   -8.63
     scan             3916   -0.20    -1.43    -2.98  -17.50
     all              4535   +0.10    -2.40    -5.55  -23.47

- ``make two-instance``: all 149 chained nets pass at SS, TT and FF, the views within 10 ps of flat timing.
- ``make xcheck``: ``XCHECK PASS``.
- ``make slvt-check``, which is not part of ``make signoff`` and was run after it on this build: 3,901 SLVT cells, 7.12% of 54,782 standard cells (limit 25%).

Worst paths
-----------

``make worst-paths`` on the final database; ``runs/19_worst_paths.txt`` holds the worst ``func`` setup path at SS and hold path at FF in full::

   func SS, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         1034.7  971.5   63.3 (MET)
   func SS, setup:        u_slot_chain.step_row[1]$_DFF_P_/D                     1131.3 1114.6   16.8 (MET)
   func SS, hold:         u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.2  355.3   21.0 (MET)
   shift SS, reset bound: u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN         3132.9 3069.6   63.3 (MET)
   shift SS, setup:       u_stream_in.skid_data[8]$_DFFE_PP_/D                   5242.7 3143.7 2099.0 (MET)
   shift SS, hold:        u_decompressor.capture_data[32]$_DFFE_PP_/SI            334.2  355.3   21.0 (MET)
   func FF, reset bound:  u_reset_sync_north/rst_sync_n$_DFF_PN0_/RESETN          930.6  782.9  147.6 (MET)
   func FF, setup:        u_slot_chain.step_row[1]$_DFF_P_/D                     1051.6  854.3  197.4 (MET)
   func FF, hold:         u_lane[8].u_arith.product_s7[29]$_DFF_P_/SI             235.8  245.2    9.4 (MET)
   shift FF, setup:       u_stream_in.skid_data[1]$_DFFE_PP_/D                   5157.2 2892.1 2265.1 (MET)
   shift FF, hold:        u_lane[8].u_arith.product_s7[29]$_DFF_P_/SI             235.8  245.2    9.4 (MET)

The worst ``func`` setup path is again a chained input, ``slot_w_row[1]``, after an input delay of 491.2 ps (55% of the period). It carries two ``HB4xp67`` where run 18's ``slot_w_row[11]`` carried nine ``BUFx2``, but they take 104.4 and 144.4 ps at SS: the second drives 3.8 fF of wire to the flop with an 84 ps slew. At the tree, with placement parasitics, each read about 70 ps, and the 20 ps guard held; routed, the weak ``HB4xp67`` on a long wire lost the margin. Sign-off's figure for ``shift`` (``setup_slack_shift_SS_ns``, 63.3 ps) is the recovery check from ``rst_n``; its setup item reads +2,099 ps.

Not run
-------

- A full run with the two fixes of ``flow/eco.tcl`` made after run 19 (a buffer for an unbuffered input port, clock nets held while the ECO routes). Of sign-off, only ``routing`` and ``electrical`` ran on the ECO trial.
- ``signoff run --release``: with ``routing`` and ``electrical`` failing on this build it cannot pass, and it was not run.
- A clean ``make signoff`` at the commit that holds run 19's record; with the record in place it is the release run of 1.1.
- ``make slvt-check`` is not part of ``make signoff``; it was run by hand on this build.

CI
--

``.ci/run`` passed from a clean clone at commit b27386f, with an empty HOME, in 10.8 minutes (645 s), beside the ECO trial.
