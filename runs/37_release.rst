Release 1.3 at 79dd707 to 2cd3684: run 37
=========================================

Run 37 lays release 1.3 out to sign-off. It runs the ECO passes, the hand-off views, sign-off and our own checks on run 36's databases up to the routed stage, in a clean clone with eight threads. Only the ECO's routing changed after run 36 (``flow/eco.tcl`` and the new ``flow/eco_route.tcl``). Its inputs (RTL, constraints, flow scripts up to detailed routing) are those of b6deef5, so the flow up to detailed routing would repeat run 36's databases, and it was not run again.

Set-up
------

- A clean clone of 79dd707 in ``/work/rel37``. ``build/`` links to a copy of run 36's build folder, with ``6_final.odb`` and ``6_final.spef`` taken back from ``6_routed.odb`` and ``6_routed.spef`` (the routed database before run 36's ECO) and ``6_1_fill.odb`` from ``5_route.odb``. Every file of the copy was then given a new time in its old order, since the clone's sources were newer than the results.
- ``make handoff`` began at 03:44. ORFS made the fill stage, the final report and the merged GDS again from ``5_route.odb`` (03:44 to 03:49), and then the ECO ran.
- The ECO's routing script changed twice while the run went on, each time between two sessions (below). Sessions 1 and 2 of the timing pass ran 79dd707, session 3 ran 1e5be54, and the hold pass ran 2cd3684.

The markers of run 36
---------------------

Before the run, the detailed router's checker (``drt::check_drc``) read run 36's written final database, in a session of its own, over each of the 86 markers' boxes grown by 0.5 um. It found none of the 86. Over four boxes picked by hand, it found the same tile-edge markers on ``net5262`` and ``_00475_`` (M2, at 50.96 and 51.61 um across, 75.78 um up) on that database and on run 36's routed database before the ECO, and nothing else. So the markers stood in the detailed router's own copy of the design, which it keeps for the rest of a session. Run 36 had routed the changed nets, met DRT-1231, routed them again and then made its full reroute, all in one session.

``flow/eco.tcl`` now writes ``7_eco_route.odb`` after the incremental global route, and ``flow/eco_route.tcl`` routes it, one routing a session, as the specification, section Clock, describes.

ECO timing pass
---------------

The clock pass found nothing to repair. The timing pass gave run 36's lines again: setup -44.47 ps and hold -0.16 ps with 179 slew misses before it, 34 slew buffers in 22 nets, 28 cells resized (26 of them changes of threshold voltage), 7 buffers, 56 hold buffers, setup +30.00 ps and hold +10.04 ps before rerouting, 131 cells new, resized or moved, 239 nets changed, and 134 of 57,183 signal wires taken out (03:50 to 03:53). Its routing took three sessions::

   session 1 (03:53 to 04:32)  57,049 of 57,288 nets keep their wires; 1,038, 84 markers; DRT-1231 on
                               u_halo.entry_word[0][127]$_DFFE_PP_/D in the third pass: _12182_ taken out
   session 2 (04:32 to 05:40)  57,048 keep their wires; 1,038, 84, 57, 6, 6, 3, 3, 3, 3 markers after 12 passes
                               (3 M5 metal spacings): every signal wire taken out
   session 3 (05:40 to 07:02)  full routing: 17,185, 2,370, 1,678, 18, 0 markers in 70 minutes, 399,489 um,
                               no antenna violation

Session 2's report of its 3 markers was deleted by session 3 before it was read, so the nets that they named are not known. Two changes followed, for the hold pass:

- 1e5be54 (before session 3 began): markers left after the changed nets' 12 passes take out the wires of the nets that they name, clock nets included, for one more session, before the full reroute. Session 3, a full routing, runs the same code in both versions.
- 2cd3684 (during session 3): each session keeps its own marker report and router log.

The final report after the timing pass read setup +4.52 ps and hold -4.18 ps, with 15 slew misses (``FLW-0931`` of the hold pass). Run 36's full reroute had given +5.25 and -18.05 ps.

ECO hold pass
-------------

The hold pass inserted 3 slew buffers in 2 nets and 22 hold buffers, for setup +4.52 ps and hold +10.04 ps before rerouting, with 27 cells new, resized or moved and 53 nets changed; it took 26 of 57,288 signal wires out (07:02 to 07:06).

Its routing took two sessions::

   session 1 (07:06 to 07:45)  133, 42, 42, 1, 1, 1, 1, 1 markers after the changed nets' passes: one M5 metal
                               spacing between a trunk frame and clknet_1_0__leaf_clock_north_tap_net at
                               (42.816, 250.344); that net's wires taken out (FLW-0976)
   session 2 (07:45 to 08:19)  87, 37, 38, 0 markers, 399,507 um, no antenna violation

The hold pass found no threshold-voltage swap to make. The flow then wrote the GDS and the hand-off views, and ``make handoff`` ended at 08:50 with the LEF abstract equal to release 1.1's. The ECO's two passes took 4 hours 29 minutes (03:50 to 08:19), of which 4 hours 15 minutes were five routing sessions.

Sign-off
--------

``signoff run signoff/jabugo_bmd.toml --record -j 8`` ran on the build beside our own checks, and ``--release`` was to follow it. The machine was restarted at about 09:07 while both ran, and the build folder, with every report and log of run 37, was lost with it. What follows is what had been read from the logs before then; the rest of the checks' results is not known, and ``runs/signoff.csv`` was not written.

- ``sdc``: 20 of 20 passed.
- ``port_skew``: failed at ``func`` TT, 114.77 ps, and FF, 122.61 ps, against the limit of 44.65 ps, at ``u_formatter.dose_data[61]$_SDFF_PN0_/CLK``; 2 of the 517 port registers were over.

So release 1.3 is not signed off.

Our own checks
--------------

Read from their log before the restart (the rest did not finish or was not read):

- ``make scan-flush``: passed, 8 chains of 1,041 or 1,042 flops, 8,331 in all.
- ``make clock-check`` on the final database: failed. Insertion delay 410.2 ps at SS (limit 350), skew 145.2 ps (265.0 to 410.2 ps, limit 80), port registers +110.0 ps at SS and +122.6 ps at FF from the mean (limit 30), clock gate inputs 83.3 ps at ``u_gate_lanes[2].u_gate.u_icg/CLK`` (3 over 56 ps), tree cell inputs 386.7 ps at ``clock_cut_66/A`` (69 over 56 ps). Register clock inputs passed at 47.1 ps and macro clock inputs at 20.5 ps.
- ``make hold-buffers``: passed, 2,573 hold buffers, 178 of them before scan inputs.
- ``make slvt-check``: passed, 4.61% of 56,289 cells.

The slow tree inputs were already in the routed database before the ECO: the ECO's log, in both runs 36 and 37, warns of clock slews of 324 to 372 ps at SS at ``clock_cut_*/A`` pins on nets at the trunk rule (``FLW-0941``) before any change of its own. These are the upper tree nets that ``flow/after_global_route.tcl`` moves to the trunk rule when a clock buffer among their loads is slow at global routing (``FLW-0959``). So the clock tree fails in the main flow, not in the ECO. Release 1.2 (run 32) read 331.0 ps insertion, 41.9 ps skew and 50.9 ps at every clock input with the same scripts, so release 1.3's netlist is what brought it out.

Next
----

Lay release 1.3 out again from synthesis (the machine's build folder is gone), read the tree at the clock tree stage and after global routing to find what slows the ``clock_cut_*`` inputs, mend it in the flow, and run the ECO, views, sign-off and our own checks on the result.
