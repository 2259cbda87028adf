Clock tree split
================

The first run through the tree on the frozen RTL (record 10) clocked its latest pin at 393.7 ps at SS, against the 350 ps insertion limit, with the mean at 343.1 ps. We read the tree step's log and the arrivals of the latest pins to find the cause, and tried the fix on the same placed database in a scratch flow variant (``clock_tree_synthesis`` and ``flow/after_cts.tcl`` only, placement parasitics, clock wires at M5's resistance).

Cause
-----

Two things set the level.

- The south tap drove 2,415 free-running registers, seven times the north tap's 355, and the tree builder gave it three levels where every other root had one or two. Its root came out at 345.6 ps and every other root was delayed up to it::

     [INFO CTS-0010]  Clock net "clock_south_tap_net" has 2415 sinks.
     [INFO CTS-0017]     Max level of the clock tree: 3.
     [INFO FLW-0923] Root clock_south_tap_net at 345.6 ps, 0 delay buffers.
     [INFO FLW-0923] Root regs_clk at 255.1 ps, 6 delay buffers.
     [INFO FLW-0924] Root regs_clk at 357.3 ps after balance.

- The balance rounded its chains to the nearest buffer at 16 ps a buffer, while a buffer adds about 17 ps, so ``regs_clk`` ended 12 ps after the root that it was balanced to.

With both fixed, two pins still stood out: both calibration macros had been hung on one leaf, 50 um apart, and ``u_cal_table.u_cal[1]`` was clocked 27 ps after the next latest pin (362.5 against 335.5 ps).

Fix
---

- The lower half of the south registers by count (1,205 below 56.4 um) gets a tap of its own, on the south branch at the height of its registers' lower quartile (``flow/clock_trunk.tcl``).
- The balance chains round down, at 17 ps a buffer, so that no root ends after the latest one.
- Each leaf takes one macro clock pin at most (``flow/after_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest root mean before balance (ps)
     - Clock pins at SS (ps)
     - Mean (ps)
     - Spread (ps)
     - Setup after repair (ps)
   * - One south tap (record 10)
     - 345.6
     - 327.8 to 393.7
     - 343.1
     - 65.9
     - -31.49
   * - Two south taps, rounding down
     - 325.9
     - 300.0 to 362.5
     - 318.9
     - 62.5
     - -3.36
   * - and one macro a leaf
     - 325.9
     - 300.0 to 350.0
     - 318.9
     - 50.1
     - -17.67
   * - Netlist after the review changes, one macro a leaf
     - 328.8
     - 302.1 to 364.6
     - 320.3
     - 62.5
     - -0.22
   * - and a buffer of its own for each macro
     - 328.8
     - 299.2 to 351.1
     - 320.8
     - 51.9
     - -1.72

On the netlist after the review changes (DR-15 to DR-19) the calibration macro's leaf was late again, at 364.6 ps, with the macro's pin 50 um from the leaf's registers. Each macro clock pin now gets a buffer of the leaf buffer's master, placed at the pin and driven from the leaf buffer's own input net, so the macro shares the tree with its registers down to the last stage and loads no leaf. The latest pin is then a lane-select register at 351.1 ps, under a clock gate, whose subtree sets the level without any delay chain.

The third trial puts the latest pin, ``u_cal_table.u_cal[1]``'s clock, at exactly the limit. Its setup after repair is worse than the second trial's because of ten west halo input registers, whose paths carry ten or eleven hold buffers each (-18.67 ps at ``u_halo.in_data_q[0][28]``), while their hold at FF has 32.8 ps to spare. That is the repair's choice after the tree and is left to repair at global routing and to the ECO.

Not checked
-----------

These are estimates after the tree with placement parasitics. The routed figures come from the run on the RTL after the review changes (record 11).
