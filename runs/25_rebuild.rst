Release 1.1 rebuilt, and the start of release 1.2: run 25
=========================================================

Run 25 rebuilt release 1.1 on a new machine from the committed files of e031ec0, whose sources, flow and constraints equal 83f016c's. ``make handoff`` ran from an empty build folder with eight threads and took 1 hour 25 minutes (08:18 to 09:43), every view check passing::

   PASSED: 0 failed

Detailed routing took 32.0 minutes (21.4 GB peak). The ECO repeated run 24's log lines, so the flow is repeatable across machines at a pinned thread count::

   [INFO FLW-0933] 122 of 55769 signal wires taken out for rerouting.
   [INFO FLW-0961] 11 cells to change threshold voltage: setup 21.13 to 30.21 ps, hold 9.97 to 9.97 ps.

``signoff run signoff/jabugo_bmd.toml`` (eight threads, 9.5 minutes) then passed on the rebuilt database, with the record check against run 24's ``runs/signoff.csv``::

   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7674.1 ... power_mw=93.838 period_ns=0.893 setup_slack_ns=0.030215 hold_slack_ns=0.009031 ...
   SIGNOFF PASS jabugo_bmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks (``make scan-flush`` and the rest of ``make signoff``) were not run on this build. This database is the start of release 1.2's ECO.

Release 1.2 so far
------------------

``eco/blank.patch`` holds the RTL change for ``BLANK`` (parser, register set, slot chain and top). ``make eco-copy`` applies it to a copy under ``build/eco/src`` and ``make eco-synth`` synthesizes the copy with the release's settings as flow variant ``blank``, in 1.5 minutes. On the copy, ``signoff run signoff/jabugo_bmd_blank.toml --only design,bench`` passes with the twelve locked testbench runs (15 of 15 items, 18 s). The patched testbench run ``blank``, the model and the cases are not in the patch yet.

The copy's netlist holds 8,248 flops against 8,246 and 45,448 logic gates against 45,529. Before ABC the two netlists differ by only a few generic cells (62,816 against 62,819 cells: two flops, AND -2, MUX +3, NOT +1, OR -1, from a dump of the netlist at that point in a scratch synthesis). After ABC, 29,414 of release 1.1's mapped gates have no structural match in the copy, found by a signature of each gate over its inputs back to registers and ports. ABC maps the flat module in one run for delay, so a change of a few cells moves the mapping of most of the block. The ECO can then not cut its cones at matching nets of the mapped netlists, and a cone that the patch did not touch may stay undecided in ``equiv``. Two ways remain open: matching cut points by function (random simulation of both netlists from equal register values, then the sign-off proof) against the final database's own netlist, or a copy synthesis that keeps release 1.1's mapping of unchanged logic. Neither was tried in this run.

Not done: the ECO script, its database and GDS, the ``[frozen]`` table and the ECO goals, the views from the ECO'd database, our own checks on it, and the release run. ``signoff/pending`` lists them.
