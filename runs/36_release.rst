Release 1.3 at b6deef5: run 36
==============================

Run 36 is ``make signoff`` in one piece from a clean clone at b6deef5, with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads. It is the first layout of release 1.3's sources: ``BLANK`` merged into ``rtl/`` and the four stream repairs with DR-24's fix. The floorplan, pins, grid, clock and repair scripts are release 1.1's. The run began at 22:20.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 54,403 cells (Yosys), against 53,791 in run 24
   * - Floorplan
     - utilization 48.88% (48 +- 1.5, ``make check-floorplan`` in CI at 093bc19)
   * - Clock tree
     - worst slack +15.93 ps setup, +13.04 ps hold after the tree's repair, 48 hold buffers in its last round
   * - Global routing
     - no overflow on M2 to M6, 495,221 um
   * - Detailed routing
     - no marker, 399,591 um, 71 minutes (22:59 to 00:10)
   * - Final report before the ECO passes
     - setup -44.47 ps, hold -0.16 ps, 179 slew misses, no capacitance miss (``FLW-0931``)

The clock pass found nothing to repair. The timing pass repaired to setup +30.00 ps and hold +10.04 ps before rerouting, with 131 cells new, resized or moved and 239 nets changed, and took 134 of 57,183 signal wires out::

   [WARNING FLW-0939] u_halo.entry_word\[0\]\[127\]$_DFFE_PP_/D has no access point, _12182_ is routed again.
   [INFO FLW-0947] Routing of the changed nets ended with 86 markers.
   [WARNING FLW-0948] 86 markers left after 12 passes, 57288 signal wires taken out for a full reroute.

So the ECO's first reroute of the changed nets left a pin without an access point, its second call left 86 markers after 12 passes, and the pass fell back to the full reroute that ``flow/eco.tcl`` keeps for that case. The full reroute began at 01:45. Release 1.1's timing pass had rerouted 122 nets without a marker (run 24), so this fallback is new with release 1.3's netlist. Which cell the repair placed so that the flop's D pin lost its access was not read.
