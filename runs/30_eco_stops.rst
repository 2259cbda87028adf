Release 1.2 ECO stops on bad inputs: run 30
===========================================

Release 1.2's ECO (``eco/blank_eco.tcl``) stops with ``FLW-0971`` wherever its result would break what sign-off expects of it. Run 27 saw two of these stops fail on bad change lists. Three were never seen to fail: a start cell that moved, a repair cell outside the change, and routing markers left after the detailed router's 12 passes. Run 30 makes each of them fail once on a real bad input. The script and every other released script are unchanged, because release 1.2 was made with them.

The bad inputs are made by ``eco/fault_run.tcl``, which is the ORFS run script of these runs. It reads ``BMD_ECO_FAULT``, renames one OpenROAD command that the ECO calls, defines a command of the same name that calls the original and makes exactly one fault, and then sources ``eco/blank_eco.tcl``. The wrapper logs its fault as ``FLW-0973`` before the ECO goes on. In each of the three runs, every ``FLW-0970`` line before the stop equals the one of run 29's ECO.

``make eco-fault FAULT=moved`` (or ``repair``, ``markers``) copies release 1.1's final database, SDC and SPEF into flow variant ``blank_fault_FAULT`` as ``make eco-special-probe`` does and runs the driver there. It passes only when the log holds the fault's ``FLW-0971`` line. A pass of the ECO, another stop or a crash fails it. The change list is made by ``make eco-change`` only when it is missing, so that the three faults can run side by side on one build.

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Command wrapped
     - Bad input
     - Stop
   * - ``moved``
     - ``detailed_placement``, first call
     - Once the new cells are placed, the locked start cell nearest the first new cell moves by one site into a free site beside it.
     - NO START CELL MOVES
   * - ``repair``
     - ``detailed_placement``, first call of the hold rounds
     - Ahead of the round's placement, an ``HB4xp67`` goes ahead of the only load of a two-pin start net outside the change, next to the start cell nearest the first new cell. The placer legalizes it with the round's own hold buffer.
     - After the hold rounds
   * - ``markers``
     - ``detailed_route``, first call
     - Design blockages on M1 and M2 cover an input pin of the first new cell whose net is a net of the change.
     - ROUTE, with ``BMD_ECO_ROUTE`` unset

Each is a fault that the ECO could meet. A placer that lifts a start cell's lock moves it in just this way. A repair that buffers a start net changes a net that the ECO must leave as release 1.1 has it. A blockage over a pin is what a frame or a keep-out box laid in the wrong place would leave. Pin access does not weigh design blockages, so the router still finds access points on the pin (no pin without one in the log), and every via that it can land there shorts to a blockage. No wire that the router can choose mends that.

Runs
----

The three runs were made on eb10d48 with this run's driver and target, four threads each and side by side, on a copy of run 29's start database and change list::

   make eco-fault FAULT=moved NUM_CORES=4
   make eco-fault FAULT=repair NUM_CORES=4
   make eco-fault FAULT=markers NUM_CORES=4

``moved`` passed in 148 s::

   [WARNING FLW-0973] Fault moved: start cell _66944_ (OA21x2_ASAP7_75t_R) moved from x 49.788 to 49.842 um.
   [ERROR FLW-0971] 1 start cells moved or changed: _66944_

Before the stop, the ECO gave run 29's figures (``Repaired: setup 30.21 ps, hold 9.41 ps``), with its one hold buffer.

``repair`` passed in 147 s::

   [INFO FLW-0970] hold -24.31 ps at u_decompressor.buffer_word[0][279]$_DFFE_PP_/SI: hold_eco_blank_0 ahead of it.
   [WARNING FLW-0973] Fault repair: fault_hold_buffer ahead of _93642_/A2 on start net _48614_.
   [ERROR FLW-0971] repair added fault_hold_buffer (HB4xp67_ASAP7_75t_R) outside the change.

The ECO's own hold buffer passed the check, and the second hold round found no endpoint under 5 ps.

``markers`` passed in 44.5 minutes, 36.2 of them in detailed routing::

   [WARNING FLW-0973] Fault markers: M1 and M2 blockages over eco_blank_66869/A (_00335_), 47.106 47.860 to 47.124 47.990 um.
   [ERROR FLW-0971] 1 routing markers left after 12 passes (8_eco_blank_drc.rpt).

The router's markers went from 352 after the first pass to 74, 3 and then 1 from the sixth pass on, against 342, 70, 2 and none in run 29's ECO. The one left is the via that the router lands on the blocked pin::

   violation type: Short
   	srcs: obstruction:  obstruction:  net:_00335_
   	bbox = (47.1060, 47.9340) - (47.1240, 47.9520) on Layer M2

``make eco-fault FAULT=wrong`` failed before any copy (``FAULT must be moved, repair or markers``).

The router's peak was 21.5 GB with four threads, against 22.6 GB with eight in run 29, so a routed fault run needs room for about 22 GB.

Deviations
----------

- The first ``moved`` run ended with ``ODB-0359`` (``Attempt to change the origin of LOCKED instance _66944_``) in the wrapper, and the target failed as it should. The database refuses to move a locked instance, so the wrapper now lifts the lock for the move and sets it again. The stop therefore guards against a placer that unlocks a start cell, or a status that is not restored, rather than against one that ignores a lock.
- The driver's comments were shortened after a first set of the three runs (134 s, 124 s and 41.1 minutes). That set's ``markers`` run had the driver without the lock fix above, which touches only ``moved``. The figures above are from a second set on the committed driver, which gave the same log lines.
- The resizer's ``repair_design`` runs only when the placed database has a slew or capacitance miss. On this start database it has none (``0 slew and 0 capacitance misses``), so a wrapper around it would make no fault. The fault goes into the hold rounds, which are the repair that runs.

Weaknesses
----------

- The repair check accepts a cell with an input on any net that is not in the start database. A buffer put at the driver end of a start net outside the change, with the driver moved onto a new net and the buffer driving the start net, would therefore pass it, although that start net's pins change. This was found by reading the script and was not run. One such buffer would also stay within sign-off's bound of 32 added cells (25 in run 29), and a buffer changes no function.
- The markers stop is reached only after the full 12 passes, so that fault takes as long as a routed ECO.
