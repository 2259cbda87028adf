Power grid and trunk rule, routed again
=======================================

The RTL after the review changes went from a clean build through every stage to GDS again, with eight threads, after three changes to the flow: a denser power grid, the clock trunk's rule at a width that the kit allows, and no repair on global-route parasitics. The flow ran at commit e8cf401 up to global routing and detailed routing, and the ECO at commit 127362e with its routing step as in the commit after it (every signal wire taken out).

Power grid
----------

Run 11 read 5.60% of static drop on VDD and 5.02% on VSS at the row macros. The kit's M8 and M9 have the same sheet resistance as M7 (0.4 ohm a square in sign-off's resistance table), so the two M9 straps of each net did not act as a low-resistance top grid. A point at the east edge was 35 um of M8 away from the nearest VDD strap, and each M8 strap fed a band 21.6 um tall. Over a row macro, the current entered through the crossings of its M4 supply bars with three M5 straps of each net and then spread over M6 to four stacks.

We compared grids at placement in a scratch OpenROAD session that is not part of the repository. It gave each layer and cut sign-off's resistance, each macro its Liberty power at full clock activity plus the specification's figure (5 mW a row macro, 8 mW a calibration macro), and every other pin an activity of 0.3, about 112 mW in all, and fed each net over its M9 straps with ``analyze_power_grid``.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at a row macro (VDD)
   * - Eight M9 straps, M8 at 10.8 um, stacks in eight columns
     - 17.8 mV (2.5%)
   * - The same with stacks in sixteen columns
     - 14.6 mV (2.1%)
   * - Eight columns, M5 at 1.08 um over the macros
     - 11.5 mV (1.6%)
   * - Ten columns (two more over the row macros), M5 at 1.08 um over the macros
     - 9.3 mV (1.3%)

The last grid is the flow's now. On the database after the tree the same estimate reads 9.3 mV on VDD and 9.0 mV on VSS, both at row macros. The estimate is not sign-off's figure: its activity is assumed, not the workload's.

Clock trunk rule
----------------

The trunk's rule had twice the minimum width, which the kit forbids (M4.W.3 and M5.W.3: no even multiple of the minimum width) and which left four markers in run 11. The kit's width table allows 0.024, 0.12, 0.216 um and so on for M4 and M5, so the rule now gives M5 0.12 um at 0.072 um spacing and keeps the minimum width at twice the spacing on the M4 and M6 jogs. The ECO no longer widens any rule. The tree came out as before: setup +10.59 ps and hold +7.89 ps after repair with placement parasitics, clock pins at SS from 301.1 to 340.7 ps.

Global routing
--------------

With the new grid, ``repair_design`` on global-route parasitics stopped twice, on the same database, with::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (97, 370) usage=2681 limit=2600

The edge lies among plain logic cells at (55.3, 210.9) um, the limit is 100 times the edge's capacity, and the global route just before had no overflow (462,321 um). The flow now skips repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``) and repairs from extracted parasitics in the ECO. Detailed routing then finished with no marker in 43 minutes, at 22.0 GB.

Sign-off before the ECO
-----------------------

A whole sign-off run on the routed database before the ECO, from a copy of the database and GDS outside the build folder (same checks and limits, another file name), took about 20 minutes with six cores. It passed the grid, IR drop, DRC (no marker beyond a stock block's), LVS, routing, power, equivalence, gate-level simulation, crossings and the function group::

   ir drop/VDD: 1.2827 % (at most 2), 8.98 mV at place5109 (32.859, 193.05)
   ir drop/VSS: 1.4957 % (at most 2), 10.5 mV at clock_macro_9 (67.176, 143.64)
   power total: 91.03 mW on the run test=workload, mode func, corner TT

It failed on timing, as expected with no repair after global routing, and on the clock tree::

   fail setup/func/SS: -0.011493 ns (at least 0), u_parser.state[1]$_DFF_P_/QN to u_cal_table.write_data[1][197]$_DFFE_PP_/D; 36 of 17597 endpoints miss
   fail hold/func/FF: -0.079229 ns (at least 0), u_parser.state[5]$_DFF_P_/QN to u_parser.state[1]$_DFF_P_/SI; 552 of 17597 endpoints miss
   fail slew/func/SS: 54 pins over; worst place5073/A 0.4318 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail port_skew/func/SS/clk: 0.07402 ns (at most 0.04465), u_halo.in_data_q[0][101]$_DFF_P_/CLK at 0.3743, mean 0.3003; 10 of 509 port registers over
   fail slew/func/TT: 73.547 ps (at most 60), u_cal_table.cal_fields[294]$_DFF_P_/CLK; 5 of 8250 pins over

``make clock-check`` on the same database read an insertion delay of 376.4 ps and a skew of 103.7 ps (272.7 to 376.4 ps). The worst hold path is a flop's own scan path, launched through ``clkbuf_leaf_14_clock_base_tap_net`` at 191.0 ps and captured through ``clkbuf_leaf_37_clock_south_tap_net`` at 306.2 ps, whose input slews 268 ps at FF. Its net, ``clknet_2_1_0_clock_south_tap_net``, has 165 um of M4 and M5 for 16 leaf buffers and runs up to 3.3 kohm from its driver to the far leaves. Two more level-two nets of the south branch read 2.9 and 2.0 kohm. The tree's estimate with placement parasitics had not shown this.

ECO
---

The ECO now runs in two passes, each followed by the flow's final report, which extracts the database again.

The clock pass looks at every load of a clock net and moves the loads that slew over 56 ps at SS to a copy of the net's driving buffer, placed at their centre and driven from the original buffer's input net, so that they keep their depth in the tree. Leaf buffers' inputs count as loads, so a level-two net that makes its leaves late is split as well. Sign-off's limit is 60 ps at TT, and on this tree the SS slews of clock wires read only about 6% above TT. Loads on the trunk nets are reported and left, since a split there would unbalance the branches::

   [INFO FLW-0940] 9 clock nets with loads over 56 ps, 79 loads.
   [INFO FLW-0943] clknet_2_1_0_clock_south_tap_net: 16 clock pins onto clock_split_8.
   [INFO FLW-0934] After repair, before rerouting: setup 10.10 ps, hold -30.92 ps.

Its first routing, of the changed nets and the nets of every cell within a row of a changed one, stopped once with DRT-1231 on an untouched scan input, and the second stalled at 120 markers (M2 end-of-line keep-out, shorts and rechecks at 28 places) for 60 passes. The timing pass therefore takes out every signal wire and routes the block again from the global routes.

After the clock pass the flow read hold at -11.44 ps instead of -81.94 ps, and the timing pass needed 164 hold buffers for 160 endpoints, where the single pass of the earlier script had needed 1,702 and still left -40.95 ps::

   [INFO FLW-0931] Before the ECO: setup 7.91 ps, hold -11.44 ps, 69 slew and 0 capacitance misses.
   [INFO RSZ-0032] Inserted 164 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 7.91 ps, hold 2.02 ps.

Our own checks before the timing pass
-------------------------------------

On the database after the clock pass, with the flow's extraction, ``scripts/clock_check.tcl`` read an insertion delay of 319.3 ps (limit 350), a skew of 43.5 ps (275.8 to 319.3 ps, limit 80) and port registers within 18.7 ps of the mean at SS and 17.5 ps at FF (limit 30). The slowest register clock pin read 48.7 ps at TT in a session with that extraction. The clock gates' inputs on the trunk nets read 75 to 97 ps at TT. Sign-off's clock slew limit does not cover them, but they stand as a weakness of the trunk's last segment.

``make two-instance`` with views written from the database before the ECO (``tests/two_instance/run.sh`` with ``own`` views and the flow's SPEF) now reads finite slack on the chained nets: setup +184 to +426 ps and hold +76 to +257 ps at SS, and hold down to -72.4 ps at FF, with the clocks of the two copies 100 ps apart. The views differ from flat timing by up to 34 ps for setup and 116 ps for hold, so the check fails on all 149 nets at every corner. That database still had the late leaves of the south branch, which the ECO moves. The earlier figures of -4,000 to -8,000 ps came from the channel's 1.9 fF written into a SPEF whose unit is the pF.

CI
--

``.ci/run`` passed from a clean clone at commit e8cf401 in 11.5 minutes, with four threads while detailed routing ran beside it, and at commit d46451c in 11.0 minutes with eight.

After the ECO
-------------

``make eco`` took 107 minutes for both passes, their routing and the final reports, and the timing pass's detailed routing ended with no marker. A whole sign-off run on that database failed on hold (-1.96 ps on 11 endpoints at FF) and on slews (38 pins at SS up to 336.3 ps, 12 at FF), where the flow had seen hold at +2.0 ps and five slews. The timing pass now keeps 5 ps of hold margin and repairs slews down to 10% under the limit. It was run again on the database of the clock pass (saved before the first timing pass), so the database below is the one that ``make eco`` now builds: 349 hold endpoints took 370 buffers, 10 slews took 9 buffers and 3 resizes, and routing ended with no marker::

   [INFO FLW-0931] Before the ECO: setup 7.91 ps, hold -11.44 ps, 69 slew and 0 capacitance misses.
   [INFO RSZ-0032] Inserted 370 hold buffers.
   [INFO FLW-0934] After repair, before rerouting: setup 7.91 ps, hold 5.01 ps.

``signoff run signoff/jabugo_bmd.toml --out build/signoff/jabugo_bmd -j 8 --record`` then passed every check except one hold path, and wrote ``runs/signoff.csv``::

   fail hold/func/FF: -9.4e-05 ns (at least 0), u_halo.in_data_q[0][86]$_DFF_P_/QN to u_halo.rx_first[0][86]$_DFFE_PP_/D; 1 of 17597 endpoints miss, by 9.4e-05 ns in all

The pending row for the slews then had nothing under it and was removed, so the run's verdict, FAIL, came from that row alone. With the rows as committed the verdict is OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup at SS (``func``)
     - -11.5 ps, 36 endpoints
     - +4.6 ps
   * - Hold at FF
     - -79.2 ps, 552 endpoints
     - -0.094 ps, 1 endpoint
   * - Slew over 320 ps at SS
     - 54 pins
     - none (worst 287.0 ps)
   * - Port registers from the mean at SS (limit 44.65 ps)
     - 74.0 ps
     - 21.8 ps
   * - Clock slew at TT (limit 60 ps)
     - 73.5 ps, 5 pins
     - 50.4 ps
   * - Static IR drop, VDD and VSS
     - 1.28%, 1.50%
     - 1.27%, 1.47%
   * - Power on the workload
     - 91.03 mW
     - 91.00 mW

Our own checks on the database after the ECO: ``make clock-check`` passed with an insertion delay of 321.2 ps, a skew of 44.6 ps and port registers within 21.4 ps at SS and 21.1 ps at FF. ``make scan-flush`` passed on eight chains of 1,030 and 1,031 flops, and ``make xcheck`` passed. ``make handoff`` wrote the GDS, LEF, netlist, SPEF, SDC and a Liberty view per corner. ``make two-instance`` with those views meets flat timing on all 149 chained nets at every corner (setup at least +183.5 ps at SS, hold at least +9.5 ps at FF with the copies' clocks 100 ps apart), but the views stand 13 to 34 ps from flat timing for setup and 24 to 117 ps for hold, against 10 ps, so it fails on every net. One possible cause is that the view's check arcs carry the clock latency inside the block without the late derate that flat timing applies; that has not been tested.

``runs/route.png`` is drawn by ``scripts/layout_image.py`` from this run's database after the ECO.

Not run
-------

- ``make signoff`` from a clean checkout in one piece. The stages ran one after another from a clean build, and the ECO's routing step changed once between its two passes, as said above.
- A fix for the last hold miss (0.094 ps).
