Release 1.1's LEF abstract: run 34
==================================

Release 1.3 is laid out by a new run, so its LEF abstract can no longer be compared with a database that the same ``make`` builds beside it, as releases 1.2's was. Run 34 rebuilt release 1.1 once, ``make handoff-1.1`` in a clean clone at e67eba1 on eight threads, to write the abstract that every later release must equal. The abstract is committed as ``lef/jabugo_bmd.lef``, and ``make handoff`` and sign-off's ``rebuilt`` check compare each new build with it.

The file was written by the hand-off's own scripts (``scripts/handoff_views.tcl``, then ``scripts/lef_abstract.py``) from run 34's global-routed database, while the detailed router still ran, and checked by ``scripts/check_lef.py`` against the pin order (``PASSED: 0 failed``). The same scripts on run 34's routed database (``6_routed.odb``, the flow's final database before its ECO passes) wrote a file equal to it byte for byte::

   /var/cache/lefprobe/routed.lef: obstructions LVTN 1, LVTP 1, RVTN 1, RVTP 1, SLVTN 1, SLVTP 1, M1 1, M2 1, M3 1, M4 301, M5 162, M6 1, M7 593, M8 61
   LEF-EQUAL

The abstract holds the outline, the pins and their notches, and the supply pads and straps on M7 to M9, which the floorplan and the grid fix before placement, so the global-routed and the routed database give the same file. The ECO passes were stopped before they ended, so the abstract of run 34's final database was not written. They move no pin and touch no supply shape, and release 1.2's abstract, written from its final database, equalled release 1.1's in runs 27, 29 and 32.

Run 34 was stopped after this, in its ECO passes, to leave the memory to the release run (run 36). Its other figures were not read.
