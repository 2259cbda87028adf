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

``eco/blank.patch`` holds the RTL change for ``BLANK`` (parser, register set, slot chain and top). ``make eco-copy`` applies it to a copy under ``build/eco/src`` and ``make eco-synth`` synthesizes the copy with the release's settings as flow variant ``blank``, in 1.5 minutes. On the copy, ``signoff run signoff/jabugo_bmd_blank.toml --only design,bench`` passes with the twelve locked testbench runs (15 of 15 items, 18 s). The patch also holds the model, the cases and the testbench run ``blank`` (startup and early share one run to keep twelve); the patched bench passes its twelve runs, and the ``blank`` run fails on release 1.1's RTL with 205 errors. Coverage, mutants and gate-level runs of it were not made.

The copy's netlist holds 8,248 flops against 8,246 and 45,448 logic gates against 45,529. Before ABC the two netlists differ by only a few generic cells (62,816 against 62,819 cells: two flops, AND -2, MUX +3, NOT +1, OR -1, from a dump of the netlist at that point in a scratch synthesis). After ABC, 29,414 of release 1.1's mapped gates have no structural match in the copy, found by a signature of each gate over its inputs back to registers and ports. ABC maps the flat module in one run for delay, so a change of a few cells moves the mapping of most of the block, and the change can not be found by structure.

``make eco-change`` therefore derives it by function (``eco/derive_change.py``). It writes release 1.1's final netlist from the rebuilt database and simulates both netlists with the cells' Liberty functions over 262,144 random states of equal registers, ports and macro outputs. Endpoints whose values differ are the changed registers, and each one's cone is copied from the copy's netlist back to nets whose values equal a net of the final netlist. On run 25 it took 14 s and found::

   derive_change: 6 endpoints changed or new, 22 cells, 37 cut points

The six are the two new flops (``u_regs.blank``, ``u_slot_chain.blank_q``), ``u_regs.status[1]`` (``STREAM_ERROR`` at address 7), ``u_slot_chain.zero_q`` and ``zero_pipe[1:0]``. The register clock gate's enable does not change, since a write to address 7 enabled it through ``STREAM_ERROR`` before and through the write now. With 256 states the status flop was missed, and with 16,384 it was found, so a match rests on the sign-off proofs (``equiv``, ``rtl``), which were not run. The script stops on an undriven net in either netlist, and did so on a final netlist with one flop deleted. Whether ``equiv`` decides the cones that ABC mapped differently was not tried.

CI (``.ci/run`` from a fresh clone at be14c6b, empty HOME) passed in 8.5 minutes, the ECO configuration's lock, design and bench on the patched copy included.

Not done: the ECO script that builds the derived change into the database, its database and GDS, the ``[frozen]`` table and the ECO goals, the views from the ECO'd database, our own checks on it, and the release run. ``signoff/pending`` lists them.
