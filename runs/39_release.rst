Release 1.3 at 1c6eee7: run 39
===============================

Run 39 is ``make signoff`` in one piece from a clean clone at 1c6eee7 (the tree stage mended in run 38), with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads. It began at 11:02.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 54,393 cells (sign-off's ``synth_cells``)
   * - Clock tree
     - cuts in rounds of 17, 7, 3, 2 and 0 nets; arrivals 259.7 to 311.8 ps at SS (spread 52.1 ps) on placement parasitics; setup +4.77 ps, hold +12.84 ps after the tree's repair (run 38's figures again)
   * - Global routing
     - no overflow
   * - Detailed routing
     - no marker, ended 11:54
   * - Final report before the ECO passes
     - setup -37.98 ps, hold +0.38 ps, 70 slew misses, no capacitance miss (``FLW-0931``)

The clock pass found nothing to repair. The timing pass changed 126 cells and 230 nets and routed them in one session (11:59 to 12:20): 56,343 of 56,573 signal nets kept their wires, 419 clock nets were held fixed, 100 frame blockages stood around the kept trunk wires, and routing ended with no marker. The hold pass then read setup +18.51 ps, hold +8.56 ps and no slew miss, found no miss to repair, and made 12 threshold-voltage swaps that took setup to +30.26 ps, keeping every wire. The ECO's passes took 26 minutes (11:57 to 12:24). ``make handoff`` wrote the views and ended with the LEF abstract equal to release 1.1's.

Sign-off
--------

``SIGNOFF FAIL``, with 28 checks passed and two failed::

   FAIL  rtl          5 of 6 items passed, 527 s
         fail registers: 138 of 10063 registers' next states differ from the RTL:
         u_decompressor.buffer_word[0][10], ... and 133 more
   FAIL  record       17 of 18 items passed, 0 s
         fail wire_length_um: 3.9934e+05, recorded as 3.8721e+05 (within 7.74e+03)

- ``rtl``: the final netlist names the decompressor's pixel buffer ``buffer_word[0][k]`` for k up to 575, since synthesis had taken the unpacked array as a memory of one word that holds all its bits, and the RTL names it ``buffer_word[w][b]``. 324 bits on each side had no partner, so the next states of the bits that did pair read unpaired inputs and differed; the run-end arrays of the placed beat (``place_high_above``, ``place_high_equal``, ``place_low_above``) failed the same way. ``gatesim`` (the bench on the final netlist, 24 of 24) and ``equiv`` (the final netlist against the synthesized one) passed. Run on the synthesized netlist alone, ``rtl`` failed the same way at 2c780dd and passed with the four arrays packed (4 of 32,240 points left to random cycles). c58d5bc packs them, and f695220 builds the run-end compares in a generate loop, which Icarus Verilog compiles.
- ``record``: ``runs/signoff.csv`` holds release 1.1's figures, and release 1.3's layout routes 399,338 um. ``--record`` was not run, since sign-off did not pass.
- Figures: setup at SS +32.9 ps (``func``), hold +8.6 ps at FF, cell area 7,739.2 um2, power 93.03 mW, IR drop 1.31% (VDD) and 1.52% (VSS), 0 routing violations, 585,154 vias, 36,004 timed endpoints.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-flush``
     - passed: 8 chains of 1,041 or 1,042 flops, 8,331 in all
   * - ``make clock-check`` (final database)
     - passed: insertion 313.8 ps, skew 61.3 ps (252.6 to 313.8), port registers -19.0 ps (SS) and -17.9 ps (FF) from the mean, clock inputs at TT: registers 45.2 ps, macros 16.0 ps, clock gates 27.6 ps, tree cells 53.0 ps at ``clock_cut_22/A``
   * - ``make routed-clock-check``
     - passed: insertion 313.4 ps, skew 61.8 ps, tree cells 52.6 ps
   * - ``make hold-buffers``
     - passed: 1,917, of them 106 before scan inputs
   * - ``make slvt-check``
     - passed: 4.57% of 55,547 standard cells
   * - ``make two-instance``
     - failed: 7 of 149 chained nets at SS and 6 at FF. At SS the views read up to 10.19 ps more setup arrival (``halo_we_data[0]``) and 11.70 ps less hold (``halo_ew_data[0]``) than flat timing, against 10 ps. At FF, flat timing of two abutted copies reads hold slack under 0 on 6 of the east-to-west halo nets, down to -2.56 ps (``halo_ew_data[25]``; -5.34 ps in the views)
   * - ``make xcheck``
     - passed
   * - ``make mutant-proof``
     - its four proofs passed
   * - ``make hold-classes``, ``scan-hold-causes``, ``hold-drift``
     - ran, with no verdict of their own: the worst hold endpoint before the ECO was -0.57 ps (``func``, chained), and the 4,578 endpoints under 20 ps at the tree stage changed by +0.08 ps on the mean and -1.93 ps at the 5th percentile by routing

The two-instance miss is new with release 1.3 and stays open. Its hold misses lie on the halo nets from one copy's east edge to its neighbour's west edge at FF, where the block's own sign-off, with the interface's port budgets, passed hold at +8.6 ps.

Release 1.3 is not signed off by run 39. The next release run is run 40 at f695220.

The layout picture ``runs/route.png`` is drawn from run 39's final database by ``make route-image``.
