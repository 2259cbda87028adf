Clock tree built to route clean
===============================

Run 13's routed database needed a clock ECO before its timing pass, and that pass then added 1,028 hold buffers. This run found the causes on run 13's routed database before the ECO, changed the tree stage, and routed the new tree from run 13's placement (``3_place.odb``, the same netlist and placement that the flow rebuilds) to a detailed-routed database with no marker. No ECO was run on it. The checks below read that database with our own extraction (OpenRCX with the platform's rules, the same as the flow's final report).

What run 13's routed tree showed
--------------------------------

Before the ECO, the ECO's clock pass read::

   [WARNING FLW-0941] clock_delay_2_0/A: clock slew 125.3 ps on the trunk, left as it is.
   [WARNING FLW-0941] u_gate_decompressor.u_icg/CLK: clock slew 100.0 ps on the trunk, left as it is.
   [WARNING FLW-0941] clock_base_tap/A: clock slew 127.9 ps on the trunk, left as it is.
   [INFO FLW-0940] 9 clock nets with loads over 56 ps, 79 loads.

``make clock-check``, now extended to TT, fails on that database::

   FAIL register clock inputs at TT: worst 73.5 ps at u_cal_table.cal_fields[294]$_DFF_P_/CLK, 11 over 56 ps
   PASS macro clock inputs at TT: worst 20.4 ps at u_row_window.u_row_odd[0].u_sram.u_macro/clk, 0 over 56 ps
   FAIL clock gate clock inputs at TT: worst 95.6 ps at u_gate_decompressor.u_icg/CLK, 4 over 56 ps
   FAIL tree cell clock inputs at TT: worst 270.9 ps at clkbuf_leaf_30_clock_south_tap_net/A, 59 over 56 ps

The slow nets fall into three groups. Routed lengths come from the database's wires, and the estimate is the placement estimate at SS with the clock wires at M5's resistance, as the tree stage saw it.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Estimate at SS
     - Routed at TT
     - Routed length against the pins' bounding box
     - Layers (um)
   * - ``clknet_2_1_0_clock_south_tap_net``
     - 16
     - 68.0 ps
     - 270.9 ps
     - 165.4 um, 2.83 times
     - M4 96.1, M5 65.2
   * - ``clknet_2_0_0_clock_south_tap_net``
     - 13
     - 87.5 ps
     - 207.9 ps
     - 172.1 um, 2.47 times
     - M4 105.2, M5 61.0
   * - ``clock_trunk_net_2``
     - 10
     - 158.5 ps
     - 125.2 ps
     - 284.1 um, 1.13 times
     - M5 222.3, M4 60.3
   * - ``clknet_2_2_0_clock_south_tap_net``
     - 10
     - 66.6 ps
     - 93.3 ps
     - 109.7 um, 1.41 times
     - M5 63.6, M4 43.4
   * - ``clknet_leaf_11_clock_north_tap_net``
     - 30
     - 72.8 ps
     - 73.5 ps
     - 141.0 um, 1.16 times
     - M3 115.1, M2 16.3
   * - ``clknet_2_3_0_clock_south_tap_net``
     - 13
     - 67.5 ps
     - 71.0 ps
     - 120.6 um, 1.48 times
     - M5 78.4, M4 40.4

- The trunk's last wire was a star of 284 um from the middle of the strip to the north and south taps, the base tap 142 um below, the seven clock gates and the heads of three delay chains. By the end of the tree stage the clock gates stood up to 40 um from the taps, spread along that wire. OpenRCX gives the trunk's 0.12 um wires 21 ohm/um (1,739 ohm over the 84 um of ``clock_trunk_net_1``), near the 19 ohm/um that the platform gives M5 at its minimum width, so the wide rule adds capacitance and takes no resistance off.
- The tree builder's H-tree stops at 15 sinks (``CTS-0032 Stop criterion found. Max number of sinks is 15``), so its last level drives up to 16 leaf buffers over a quarter of a half. Beside the east macros' pin edges those nets detoured to 2.5 and 2.8 times their span, on M4, and reached 208 and 271 ps. Every net whose estimate was over 53 ps at SS routed over 54 ps at TT. Every net at 50 ps or less stayed under 51 ps.
- Leaf nets route as signals. The global router keeps its clock layer range (M4 to M6 here) for nets with no register pin only, so the leaves run on M2 and M3, where M3 has 36 ohm/um against M5's 19. ``clknet_leaf_11_clock_north_tap_net`` spans 121 um, above the clustering diameter of 100 um.

On hold, the tree stage repaired to 8 ps, while the ECO's timing pass repairs to 10 ps. On run 13's tree-stage database with placement parasitics, 644 endpoints stood between 8 and 10 ps at FF in ``func`` (361 scan inputs, 194 macro inputs, 51 functional, 27 chained and 11 other port inputs), all of which the ECO had to buffer even where routing moved them by nothing. On the routed database before the ECO, ``make hold-classes`` reads, at FF in ``func``::

   func scan         661 endpoints under 10 ps,   109 under 0, worst -79.23 ps
   func macro        269 endpoints under 10 ps,    41 under 0, worst -47.46 ps
   func chained        7 endpoints under 10 ps,     7 under 0, worst -77.17 ps
   func port           3 endpoints under 10 ps,     3 under 0, worst -55.50 ps
   func functional   531 endpoints under 10 ps,   392 under 0, worst -73.53 ps

The negative slacks come from the slow leaves and the late branches above. After the clock pass the timing pass still found 964 endpoints under 10 ps.

What changed
------------

- The trunk feeds two hubs. The south hub sits at the second trunk stage and holds the south band tap and a driver for the south clock gates. The base tap hangs on the same wire, 58 um below. The north hub sits one branch above the third stage and holds the north band tap, and the north gates' driver sits level with the centre of its gates on the same wire. No trunk wire has more than two loads at its far end. The clock gates stay where placement put them, near their registers, and the hubs and trunk are fixed once legal.
- The clock network is built in SLVT: the trunk, the taps, the gates' drivers, the clock gates, the tree's buffers and the delay chains. The south subtrees come 130 to 155 ps early from the second stage, so the balance adds SLVT delay buffers in up to three passes, the later ones with the delay that the first pass measured (13.2 and 14.0 ps).
- After the tree is built and the macros hung on it, every tree net whose estimate reads over 45 ps at SS at a load is cut in two across its longer side, and the far half goes to a copy of its driver at that half's centre. A clock gate's root net is not copied. Its loads are shared once among new buffers one level below it. The 45 ps bar comes from the table above, with 8 ps in hand for detours.
- Hold is repaired to 15 ps at the tree, 5 ps over the ECO's margin.

Tree stage on run 13's placement::

   [INFO FLW-0925] Round 0: 16 tree nets over 45 ps at a load.
   [INFO FLW-0925] Round 5: 0 tree nets over 45 ps at a load.
   [INFO FLW-0930] 3 clock nets over 45 ps at a load after the splits.
   [INFO FLW-0922] clk at slow: 8260 clock pins, arrival 304.6 to 341.0 ps, mean 323.8 ps, spread 36.4 ps.
   [INFO FLW-0922] clk at fast: 8260 clock pins, arrival 205.4 to 241.7 ps, mean 222.1 ps, spread 36.3 ps.
   [INFO RSZ-0046] Found 4458 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8920 hold buffers.

The three nets left over 45 ps are the trunk's (52 to 54 ps), which the cuts leave alone. Global routing ended with no overflow, and detailed routing ended with no marker after 52 minutes on eight threads, while CI and a sign-off run shared the machine.

Routed, before any ECO
----------------------

``make clock-check`` on the routed database::

   PASS register clock inputs at TT: worst 48.9 ps at u_lane_select[15].u_select.lower_span_s2[38]$_DFF_P_/CLK, 0 over 56 ps
   PASS macro clock inputs at TT: worst 15.7 ps at u_row_window.u_row_odd[3].u_sram.u_macro/clk, 0 over 56 ps
   PASS clock gate clock inputs at TT: worst 19.2 ps at u_gate_lanes[0].u_gate.u_icg/CLK, 0 over 56 ps
   PASS tree cell clock inputs at TT: worst 45.7 ps at clock_cut_67/A, 0 over 56 ps
   PASS insertion delay 330.8 ps (limit 350)
   PASS skew 47.7 ps, 283.0 to 330.8 (limit 80)
   PASS 374 port registers, farthest -15.3 ps from the mean at SS (limit 30): u_lane_select\[15\].u_select.lower_group_s3\[1\]$_DFF_P_ (scan_out[7])
   PASS 374 port registers, farthest -8.8 ps from the mean at FF (limit 30): u_halo.in_data_q\[0\]\[3\]$_DFF_P_ (halo_w_in_data[3])

The worst clock load at SS is 52.4 ps, under the 56 ps at which the ECO's clock pass splits a net. ``make hold-classes``::

   func scan          40 endpoints under 10 ps,     0 under 0, worst 3.42 ps
   func macro          4 endpoints under 10 ps,     0 under 0, worst 8.03 ps
   func chained        1 endpoints under 10 ps,     0 under 0, worst 8.73 ps
   func functional     1 endpoints under 10 ps,     0 under 0, worst 8.91 ps
   shift scan           6 endpoints under 10 ps,     0 under 0, worst 5.91 ps
   shift macro          4 endpoints under 10 ps,     0 under 0, worst 8.03 ps

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO
     - Run 13
     - This run
   * - Clock nets with a load over 56 ps (SS, the ECO's reading)
     - 9 nets, 79 loads, and 9 trunk loads up to 128 ps
     - none, worst 52.4 ps
   * - Worst clock input at TT
     - 270.9 ps
     - 48.9 ps
   * - Hold endpoints under 10 ps at FF (``func``)
     - 1,471, 552 of them negative, worst -79.2 ps
     - 46, none negative, worst +3.4 ps
   * - Hold buffers before routing
     - 6,859
     - 8,920
   * - Insertion delay and skew at SS
     - 318.9 ps and 44.1 ps (after the ECO)
     - 330.8 ps and 47.7 ps

Not run
-------

The ECO, the hand-off views and sign-off were not run on this database. Setup before the ECO was not read here. The tree adds 2,061 hold buffers at the tree stage over run 13's, against the 1,028 that run 13's ECO added, and the SLVT tree adds its cells to the SLVT share.
