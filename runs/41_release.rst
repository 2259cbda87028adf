Release 1.3 at d6a9f30: run 41
===============================

Run 41 is ``make signoff`` from a clean clone at d6a9f30, with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads. d6a9f30 adds two things to ab87053: the flow's hold bound on the chained outputs (specification, section Chained inputs and skew between instances) and the views' check tables over the input's transition. It began at 17:19. Run 42, a second ``make signoff`` at ab87053, ran beside it from 17:19 at a lower priority.

At 19:45, while run 41's ECO routed its hold pass, the command that stopped run 42 stopped run 41's ``make`` as well. Run 41 was resumed at 19:47 from its saved databases with the rest of the ``7_eco.done`` recipe, as ``make -n eco`` prints it: the hold pass again from ``6_final.odb`` (the timing pass's result, unchanged), its routing session, the final report, the GDS, then ``make handoff``, the sign-off run and our own checks, the lines of ``make signoff`` after ``make clean``. Every stage before the hold pass is the run's own from a clean clone.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 53,862 cells (sign-off's ``synth_cells``)
   * - Clock tree
     - cuts in rounds of 18, 10, 2 and 0 nets; arrivals 281.1 to 313.2 ps at SS (spread 32.1 ps) on placement parasitics; setup +8.64 ps, hold +12.81 ps after the tree's repair. The tree is run 40's: the new bound changes only the repair after it, which found 1,922 hold endpoints against run 40's 1,799
   * - Global routing
     - no overflow, 488,381 um; 8 clock nets with loads over 50 ps at SS, 5 moved to the trunk rule (``clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk`` among them) and 3 split
   * - Detailed routing
     - ended 18:25, no marker
   * - Final report before the ECO passes
     - setup -61.13 ps, hold -4.98 ps, 45 slew misses, no capacitance miss (``FLW-0931``)

- Clock pass: one load over 56 ps on a leaf net, split onto ``clock_split_0`` (1 cell, 3 nets), routed in one session (18:29 to 18:53) with 0 markers. ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A`` read 64.8 ps at SS and was left as it was, since its net is on the trunk rule (``FLW-0941``).
- Timing pass: setup -61.69 ps and hold -6.20 ps before, +30.71 and +10.11 ps after the repair; 260 cells and 513 nets changed, routed in one session (18:59 to 19:23) with 0 markers.
- Hold pass: setup -8.26 ps and hold +1.13 ps on the routed timing pass, so the routed nets of the timing pass took 39 ps of its setup repair back. It repaired setup by 2 threshold-voltage swaps and hold by 8 buffers to +3.14 and +10.03 ps, and routed 23 nets with 0 markers (20:10). Since it found hold misses, it made no threshold-voltage swaps for setup after the extraction.
- ``make handoff``: the LEF abstract equals release 1.1's.

Sign-off
--------

The run's sign-off gave ``SIGNOFF FAIL`` with 29 checks passed and one failed, ``record``: setup at SS +3.37 ps against release 1.1's recorded +30.2 ps (within 17.9 ps). ``rtl``, which failed in run 39, passed (7 of 7 items). ``signoff run signoff/jabugo_bmd.toml --record`` on the same build then gave::

   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote ``runs/signoff.csv``. ``--release`` was not run, since ``make clock-check`` fails.

Figures: setup at SS +3.37 ps (``func``) and +59.2 ps (``shift``), hold at FF +7.31 ps (``func``) and +10.03 ps (``shift``), cell area 7,730.6 um2, power at TT 93.05 mW, IR drop 1.54% (VDD) and 1.69% (VSS), wire length 394,270 um, 0 routing violations, 36,004 timed endpoints, 55,385 placed cells, mutants 30 of 30, bench 15 of 15.

The worst setup path runs from ``u_slot_chain.step_valid`` (clocked at 324.7 ps, near the latest register) to ``u_row_window.slot_rows[8]`` (266.1 ps), and 104.4 ps of it lie on the wire from ``place4137`` (``BUFx10``, 51.5 fF) to ``_78484_``.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-flush``
     - passed: 8 chains of 1,041 or 1,042 flops, 8,331 in all
   * - ``make clock-check`` (final database)
     - failed: insertion 326.2 ps, skew 52.9 ps (273.3 to 326.2), port registers -22.1 ps (SS) and -15.3 ps (FF) from the mean, and clock inputs at TT of registers 46.3 ps, macros 16.2 ps and clock gates 28.5 ps all pass; 2 tree cell inputs are over 56 ps at TT, the worst 75.5 ps at ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A``
   * - ``make routed-clock-check`` (before the ECO)
     - failed the same way: insertion 312.9 ps, skew 39.5 ps, tree cells 62.5 ps at the same pin
   * - ``make hold-buffers``
     - passed: 2,310, of them 132 before scan inputs
   * - ``make slvt-check``
     - passed: 5.69% of 55,385 standard cells
   * - ``make two-instance``
     - passed at SS, TT and FF on all 149 chained nets: the views within 4.76 ps (setup) and 6.97 ps (hold) of flat timing at SS, 2.96 and 4.28 ps at TT, 2.11 and 2.51 ps at FF; the lowest flat hold slack at FF is +30.45 ps (``halo_ew_data[11]``), against -2.56 ps in run 39
   * - ``make xcheck``
     - passed
   * - ``make mutant-proof``
     - its four proofs passed
   * - ``make hold-classes``, ``scan-hold-causes``, ``hold-drift``
     - ran, with no verdict of their own

The slow pin is a tree cell's input at the far end of ``clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk``: its driver ``clkbuf_2_2__f_u_gate_lanes[0].u_gate.gated_clk`` sits at y = 253 um, and of its seven leaf buffers six lie within 46 um of it, the seventh 55 um to the south. Its siblings read 24 to 41 ps at TT on the timing pass's database. Its final route in ``6_final.def`` leaves the driver eastward and reaches the buffer in short pieces with many layer changes: south of y = 240 um it holds 26.1 um of M3, 18.8 um of M4, 2.4 um of M2, 1.5 um of M6 and only 15.3 um of M5, where the tree stage's estimate takes the whole branch on M5. Global routing had moved the net to the trunk rule, and the ECO's clock pass splits only leaf nets, since a copy of an upper net's driver moves the long wire to the copy's input net. The pin read 62.5 ps before the ECO and 75.5 ps after it, with the net's wires held; the other nets rerouted around it are the likely cause of the rise, which was not measured. The same tree in runs 40 and 42 read 57.4 ps at SS at that pin before the ECO, and in run 42, whose markers' round routed that net again, the pin was no longer over 56 ps at SS after the clock pass.

The flow already gives the global router M4 to M6 for clock nets (``MIN_CLK_ROUTING_LAYER = M4``), where M5 is the only vertical layer, so the branch's 26.1 um of M3 and 2.4 um of M2 lie outside the layers that its guides could hold. In ``route.guide``, written by global routing before the net was moved to the trunk rule and routed again incrementally, the net's M2 and M3 guides are only the eight pin boxes (0.57 um tiles), so the detailed router laid those pieces outside its guides; the incremental route's guides were not read.

The second input over the limit is ``clock_split_0/A``, 68.3 ps at TT: the buffer that the ECO's clock pass added for a slow load of ``clknet_0_u_gate_lanes[1].u_gate.gated_clk``, whose input hangs on the driver's own input net.

A probe after the run took the wires of ``clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk`` out of a copy of run 41's final database and routed that net in one session of ``flow/eco_route.tcl`` (0 markers), then extracted it with the kit's rules: ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A`` fell from 75.5 to 58.0 ps at TT, still over 56 ps, and ``clock_split_0/A`` stayed at 68.3 ps. Routing the net again is therefore not enough on its own. The probe's database is not part of any release.

Release 1.3 is not signed off by run 41: sign-off passes with its record, and our clock check fails. ``signoff/pending`` lists it as ``clock_slew_release_1_3``.

The layout picture ``runs/route.png`` is drawn from run 41's final database by ``make route-image``.

Run 42
------

Run 42 is ``make signoff`` at ab87053, from a clean clone beside run 41. Its tree and routing are run 40's. Its ECO clock pass split 2 loads and ended its first routing session with 2 markers between a trunk frame and ``clknet_2_2__leaf_u_gate_lanes[0].u_gate.gated_clk``, as run 40's did. The markers' round, which stopped run 40 at ``FLW-0974``, now found the net::

   [WARNING FLW-0976] 2 markers left after 12 passes; the wires of 1 nets that they name are taken out for the next session: clknet_2_2__leaf_u_gate_lanes\[0\].u_gate.gated_clk.

and the next session ended with 0 markers (``FLW-0947``). Before its timing pass, three tree inputs on trunk nets read over 56 ps at SS (``clkbuf_leaf_1_cal_write_clk/A`` 63.2 ps, ``clkbuf_leaf_2_cal_write_clk/A`` 60.4 ps, ``clock_delay_2_0/A`` 57.0 ps), and ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A``, on the net routed again, was not among them. Run 42 was stopped at 19:45 in the timing pass's routing, since run 41 carries the release's changes; its views, sign-off and own checks did not run.
