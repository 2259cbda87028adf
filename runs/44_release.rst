Release 1.3 at 73f35fb: run 44
===============================

Run 44 is ``make signoff`` from a clean clone at 73f35fb, with an empty build folder (a link to a new
folder under ``/var/cache``) and eight threads. 73f35fb adds three things to d6a9f30, run 41's commit,
all in the flow after placement: the tree stage also estimates upper clock nets with M3 wires and
holds them to 48 ps at SS (run 43), the ECO's clock pass splits slow loads of upper nets onto a copy
beside the driver, and a vt pass of its own recovers setup by threshold voltage after the hold pass.
The run began at 22:17 and its ``make`` ended at 01:08, with CI beside it from 22:26 to 22:38. It ran
without a stop.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis to placement
     - 53,862 cells (sign-off's ``synth_cells``), as in run 41; placement ended 22:28
   * - Clock tree
     - the same as run 43's: 35 cuts and 5 levelled roots, no upper net over 48 ps with M3 wires; arrivals 292.1 to 326.2 ps at SS (spread 34.1 ps) on placement parasitics; setup +7.75 ps, hold +12.65 ps after the tree's repair
   * - Global routing
     - no overflow, 488,650 um; 5 clock nets with loads over 50 ps at SS, 3 moved to the trunk rule and 2 split
   * - Detailed routing
     - ended 23:16, no marker
   * - Final report before the ECO passes
     - setup -73.99 ps, hold -4.78 ps, 55 slew misses, no capacitance miss (``FLW-0931``)

- Clock pass: no clock load over 56 ps at SS (``FLW-0940``), so nothing was changed or routed (23:20).
- Timing pass: 206 cells and 404 nets changed, setup +30.16 ps and hold +6.57 ps before its reroute; 250 wires taken out and routed in one session (23:23 to 23:51) with 0 markers.
- Hold pass: setup -2.48 ps and hold +6.13 ps on the routed timing pass, so the timing pass's routed nets took 32.6 ps of its setup repair back. It inserted 10 hold buffers and repaired setup to +14.42 ps and hold to +10.21 ps, and routed 22 nets with 0 markers (00:22).
- Vt pass: setup +6.38 ps and hold +8.02 ps on the routed hold pass; 15 cells changed threshold voltage, setup +30.03 ps, hold unchanged, and ``flow/vt_swaps.tcl`` kept all 56,385 signal wires (00:27).
- ``make handoff``: the LEF abstract equals release 1.1's.

Sign-off
--------

The run's sign-off gave ``SIGNOFF FAIL`` with 29 checks passed and one failed, ``record``: setup at SS
+30.19 ps against run 41's recorded +3.37 ps (within 17.9 ps). Every other check passed.
``signoff run signoff/jabugo_bmd.toml --record`` on the same build then gave::

   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote ``runs/signoff.csv``. With that file and ``signoff/pending`` empty, ``signoff run signoff/jabugo_bmd.toml --release`` on
the same build gave::

   SIGNOFF PASS jabugo_bmd: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's equivalence left 4 of 32,240 compare points (bits of ``u_row_window.slot_rows``) to 20,000
random cycles, as its note says.

Figures: setup at SS +30.19 ps (``func``) and +38.5 ps (``shift``, its recovery check), hold at FF
+5.74 ps (``func``) and +9.90 ps (``shift``), cell area 7,734.1 um2, power at TT 93.17 mW, IR drop
1.55% (VDD) and 1.69% (VSS), wire length 394,538 um, 36,004 timed endpoints, 55,362 standard cells,
mutants and bench as sign-off gives them.

The worst setup path runs from ``u_row_window.pair_row[1]`` to ``u_row_window.slot_rows[42]``.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-flush``
     - passed: 8 chains of 1,041 or 1,042 flops, 8,331 in all
   * - ``make clock-check`` (final database)
     - passed: insertion 338.9 ps (limit 350), skew 48.8 ps (290.1 to 338.9), port registers -16.7 ps (SS) and -12.6 ps (FF) from the mean, clock inputs at TT of registers 43.4 ps, macros 16.0 ps, clock gates 22.3 ps and tree cells 53.9 ps (``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A``), none over 56 ps
   * - ``make routed-clock-check`` (before the ECO)
     - passed: insertion 339.4 ps, skew 49.2 ps, tree cells 54.1 ps at the same pin
   * - ``make hold-buffers``
     - passed: 2,259, of them 123 before scan inputs
   * - ``make slvt-check``
     - passed: 5.72% of 55,362 standard cells
   * - ``make two-instance``
     - passed at SS, TT and FF on all 149 chained nets: the views within 5.07 ps (setup) and 7.35 ps (hold) of flat timing at SS, 3.13 and 4.50 ps at TT, 2.24 and 2.62 ps at FF; the lowest flat hold slack at FF is +31.06 ps
   * - ``make xcheck``
     - passed
   * - ``make mutant-proof``
     - its four proofs passed
   * - ``make hold-classes``, ``scan-hold-causes``, ``hold-drift``
     - ran, with no verdict of their own

The slowest tree cell input is still ``clkbuf_leaf_1_u_gate_lanes[0].u_gate.gated_clk/A``, 2.1 ps under
the limit. Its net kept three loads after the tree stage's cut: the cut halves a net's loads by
position and moves the half whose centre lies farther from the driver, and that buffer, 55 um south
of the driver, fell in the nearer half with two loads beside the driver. With M3 wires it read under
48 ps at the tree stage; routed, 54.1 ps at TT. Global routing left the net at the minimum width.
The insertion delay rose from run 41's 326.2 ps to 338.9 ps, 11.1 ps under the limit, since every
clock gate's root now has a level of buffers below it.
