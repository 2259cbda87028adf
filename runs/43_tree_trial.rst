Run 43: tree stage with M3 wires for upper nets
================================================

What ran
--------

The tree stage and global routing of commit 1e5e343 (``flow/after_cts.tcl``), started from run 41's
placement database ``3_place.odb``, whose inputs (RTL, constraints, flow settings up to placement)
are unchanged since run 41's commit d6a9f30. The stages ran as ORFS steps ``do-4_1_cts do-4_cts
do-5_1_grt`` on eight threads, in a build folder of their own. Detailed routing was not run; run 44
takes the same commit from a clean checkout.

A first try of the stage, before the lone load's level buffer was moved halfway, ended with
``clknet_0_u_gate_lanes[0].u_gate.gated_clk`` at 54.4 ps at SS with M3 wires: its levelling had put
one new buffer onto a single load 55 um from the root, so the whole wire stayed on the root's net.
That try was stopped at the hold repair.

Why
---

Run 41's two slowest tree-cell inputs at TT on the routed database were 62.5 ps
(``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A``) and 58.7 ps (``clock_cut_19/A``), both 55
to 57 um from their drivers. At the tree stage with M5 wires, as the stage judges, they read 42.8 and
43.0 ps at SS, under its 45 ps target; with M3 wires they read 51.6 and 58.2 ps. Their routed
branches ran on M3 and M4 as much as on M5. On run 41's tree-stage database the upper-net loads over
48 ps with M3 wires lie in six tree nets (and the trunk's own nets, which the stage leaves alone).

Figures
-------

From ``4_1_cts.log`` and ``5_1_grt.log`` of this run and of run 41; SS unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 43
   * - Cuts (``FLW-0927``), levelled roots (``FLW-0928``)
     - 27, 3
     - 35, 5
   * - Tree nets over their targets after the splits (``FLW-0930``)
     - 2 (the trunk's own nets, 51.8 and 53.9 ps)
     - 2 (the same, 50.4 and 51.7 ps); no upper net over 48 ps with M3 wires
   * - Clock arrival at SS after the tree stage
     - 281.1 to 313.2 ps, mean 295.8, spread 32.1
     - 292.1 to 326.2 ps, mean 306.4, spread 34.1
   * - Clock arrival at FF after the tree stage
     - 186.4 to 223.1 ps, mean 204.7, spread 36.7
     - 191.8 to 230.5 ps, mean 209.7, spread 38.7
   * - Worst setup and hold after the tree stage's repair
     - +8.64, +12.81 ps
     - +7.75, +12.65 ps
   * - Clock nets with a load over 50 ps on the global router's parasitics
     - 8 (52 loads): 5 to the trunk's rule, 3 split
     - 5 (27 loads): 3 to the trunk's rule, 2 split
   * - After those repairs
     - 3 nets, 36 loads
     - 2 nets, 4 loads
   * - Global routing: overflow, wire
     - 0, 488,381 um
     - 0, 488,650 um

The mean arrival rose by 10.6 ps: every clock gate's root now has a level of buffers below it, where
run 41 levelled two of the four lanes and the decompressor's gate. The port budgets follow the mean
arrival. The insertion limit of ``make clock-check`` is 350 ps, and run 41's routed insertion was
326.2 ps against 313.2 ps here at the tree stage.

The ECO's clock pass of the same commit was also run alone, without routing, on a copy of run 41's
routed database: it split ``clock_cut_19`` and ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk``
each onto a copy beside its driver (``FLW-0943 ... beside its driver``) and left
``clock_delay_2_0/A`` (56.6 ps at SS) on the trunk's own net, as before.

Not read: which two nets keep loads over 50 ps after the global-routing repairs (the log gives the
count only), and the routed slews, which run 44 gives.
