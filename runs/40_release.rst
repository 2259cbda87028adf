Release 1.3 at f695220: run 40
===============================

Run 40 is ``make signoff`` in one piece from a clean clone at f695220 (the decompressor's arrays packed), with an empty build folder and eight threads. It began at 14:42 and stopped in the ECO's clock pass.

Flow
----

- Tree stage: ``clock_north_gates`` moved from 150.4 to 216.6 um and ``clock_south_gates`` from 85.6 to 76.8 um; cuts in rounds of 18, 10, 2 and 0 nets; arrivals 281.1 to 313.2 ps at SS (spread 32.1 ps) on placement parasitics; setup +8.64 ps and hold +12.81 ps after the tree's repair.
- Global routing (to 14:58): no overflow, 488,115 um; 5 clock nets with loads over 50 ps at SS, 4 moved to the trunk rule and 1 split.
- Detailed routing ended before 15:52, and the final report before the ECO read setup -62.03 ps, hold -0.50 ps and 48 slew misses (``FLW-0931``).
- ECO clock pass: two loads over 56 ps on two clock nets, split onto ``clock_split_0`` and ``clock_split_1`` (2 cells, 6 nets). Its routing session (15:53 to 16:21) held 415 clock nets and framed the trunk with 133 blockages, and ended with 2 markers, both between a trunk frame and ``clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk``.

The stop
--------

``flow/eco_route.tcl`` then stopped::

   [ERROR FLW-0974] A marker names the net clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk, which the database does not hold.

The marker report writes the net's database name, ``clknet_2_2__leaf_u_gate_lanes\[0\].u_gate.gated_clk``, and the script took the escapes off before it looked the name up. Read in a new session on the clock pass's ``7_eco_route.odb``, the name as the report writes it finds the net and the name without escapes does not. The script now looks up the name as written. The markers' round had not run on a net with brackets before: run 37's one marker named ``clknet_1_0__leaf_clock_north_tap_net``.

Not run: the rest of the ECO, the views, sign-off and our own checks. Release 1.3 is not signed off.
