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

So the ECO's first reroute of the changed nets left a pin without an access point, its second call left 86 markers after 12 passes, and the pass fell back to the full reroute that ``flow/eco.tcl`` keeps for that case. Release 1.1's timing pass had rerouted 122 nets without a marker (run 24), so this fallback is new with release 1.3's netlist.

The full reroute (01:45 to 03:00) ended with the same 86 markers (``7_eco_timing_drc.rpt``)::

   [INFO DRT-0199]   Number of violations = 86.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      1      0      2      0
   EOL                  0      0      0      0      1      0      0
   Metal Spacing       14     30     12      0      0      0      6
   Short                0      8      5      0      0      0      1
   eolKeepOut           0      3      0      0      3      0      0

Of the 86, 46 are between a clock net and ``VDD`` or ``VSS``, and 10 between a signal net and a supply net. Two of the signal nets are the repair's own: ``net9125``, driven by the new ``wire9126`` (``BUFx6f``, at 34.02, 81.0 um) with markers against the M3 supply shapes at x 33.8 to 34.0 um, and ``net9121``, buffered by ``wire9123`` (``BUFx16f``). The full reroute ran in the session that had routed the changed nets, after a routing that DRT-1231 had stopped. Run 37 read the database that this session wrote with the detailed router's checker, in a session of its own, over each of the 86 markers' boxes grown by 0.5 um, and found none of them there: the markers stood in the router's own copy of the design, which it keeps for the rest of a session (:doc:`37_release`).

The final report then read setup +5.25 ps and hold -18.05 ps with 15 slew misses, and the hold pass had begun when run 36 was stopped at 03:13. With 86 markers in the database, sign-off's ``routing`` and ``drc`` checks could not pass, so the run was stopped rather than taken through the views and sign-off. Sign-off, the hand-off views and our own checks did not run on release 1.3.

Next (as written at the stop): find which of the changed cells cause the markers, and lay release 1.3 out again. Run 37 instead routes each ECO pass in sessions of its own.
