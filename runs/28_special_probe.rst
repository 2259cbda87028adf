Release 1.2 kept wires and write sweep: run 28
==============================================

Run 28 made two changes on release 1.2. The third attempt at the ECO's kept wires routes the change in a session where every other net is special wiring. It is a probe, ``make eco-special-probe``, and not part of the release, because sign-off failed on its first form and its second form did not converge. The patched testbench gained a sweep of register writes against a strobe, which catches the one hand mutant of the new RTL that was not equivalent. Everything ran on the machine of runs 26 and 27 with eight threads.

Attempt 3, first form
---------------------

Release 1.2's ECO routes the change with the detailed router on the whole database, and in runs 26 and 27 the router moved 58 kept nets while it mended markers beside the new cells, although their wire type was fixed. In the probe, the ECO writes a DEF after its edits. A second OpenROAD session (``eco/route_change.tcl``) reads it, turns the wires of every net outside the change into special wiring of the same shapes, patches included, and frames the trunk as release 1.1's ECO does. It then runs global and detailed routing, which can route only the change. The change's wires come back as text (``eco/wire_copy.tcl``). A copy of every signal wire of release 1.1's database through that text gave the same DEF byte for byte.

The first form routed the 67 nets of the change in one session. The router left 3 markers between new wires and kept M2 wires over the pins of new cells, so those 3 kept nets were routed with the change in a second session, which ended with none. Both sessions took 3.5 minutes each, and the ECO took 15.3 minutes to the GDS, against 26.4 in run 27. Sign-off (eight threads) failed::

   FAIL  lvs          6 of 7 items passed, 264 s
           fail shorts: 3 shorts: _03717_ to _20081_ to the inside of u_slot_chain.blank_q$_DFFE_PP_, _24010_ to the inside of u_regs.blank$_SDFFE_PN0P_, _01266_ to net5683
   FAIL  routing      4 of 10 items passed, 651 s
           fail rules/Corner_Spacing/M2: 14 ...
           fail rules/Corner_Spacing/M3: 19 ...
   FAIL  drc          3 of 5 items passed, 724 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   SIGNOFF FAIL jabugo_bmd-blank (not signed off): 27 passed; failed: routing, drc, lvs

The other checks passed, with 75 nets rerouted, setup +30.3 ps at SS, hold +8.4 ps at FF, 93.84 mW and 7,676.56 um2. There are two causes.

- The new flops have M2 pins and M2 obstructions. The 4 nets in the shorts run kept M2 wires across them, and the router does not check fixed wiring against a fixed cell.
- The router's checker does not weigh the corners of special wiring. ``drt::check_drc`` over the box 40 to 58 um across and 30 to 55 um up of the final DEF found 37 markers with the kept nets as plain wiring, 33 of them corner spacings between new and kept wires, and none with the same nets as special wiring.

Attempt 3, second form
----------------------

``eco/special_route.tcl`` adds two steps to the first form. Before routing, a kept net whose wire meets a new cell on a layer of the cell's own is routed with the change. On the first form's result this test named exactly the 4 nets of the shorts, in 14 seconds. After each round, the change's wires are copied back, and a third session (``eco/check_change.tcl``) checks the DEF as plain wiring over the change's box. A marker between a new and a kept net becomes a keep-out box on its layer for the next round, 0.04 um wider than the marker on each side, and a kept net in a marker of the router is routed with the change.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's markers
     - Markers in the check
     - Result
   * - 1
     - 71
     - 3
     -
     - 3 kept nets routed with the change
   * - 2
     - 74
     - 0
     - 32, all corner spacings
     - 32 keep-out boxes
   * - 3
     - 74
     - 12, 6 of them new wires through keep-out boxes
     -
     - 3 kept nets routed with the change
   * - 4
     - 77
     - 8
     -
     - 2 kept nets routed with the change, then the ECO stops

Rounds 3 and 4 took 8 minutes each, since the keep-out boxes stand where the new wires reach their pins. The ECO stopped after 28.5 minutes with 12 kept nets routed with the change and markers left. ``make eco-special-probe`` at 0a6941e, with six threads, repeated every round's figures and stopped the same way after 34 minutes. The probe is no improvement on the second attempt (``make eco-restore-probe``, 21 kept nets moved), so release 1.2's ECO stays as it is, and ``eco_kept_wires`` stays in ``signoff/pending`` with its three attempts.

Write sweep in the testbench
----------------------------

The hand mutant that reads ``BLANK`` live at the pair check, one cycle after the strobe samples ``RUN`` and the halo enables, survived the run ``blank``. The interface leaves the order of a write and a strobe free within 4 cycles of the write's acceptance, so the bench accepted either outcome. The run now places one strobe at each offset from 2 cycles before to 8 cycles after the acceptance of a write of ``BLANK`` to 1, and one after a write of ``RUN`` to 0, each behind the same two writes. Since a strobe samples both registers together, the bench requires the two writes to be seen from the same offset::

   test blank: writes of address 0 are first seen at strobe offset 2 from their acceptance
   test blank: writes of address 7 are first seen at strobe offset 2 from their acceptance

With the mutant in the copy's RTL, the run fails::

   ERROR cycle 5672 sweep: at strobe offset 1 from the write's acceptance, address 0 is missed and address 7 seen

The run ``blank`` grew from 4,264 to 5,672 cycles. The patch's RTL, model and ``design.json`` hunks are unchanged. ``make eco-function`` passed (lock 2 of 2, design 14 of 14, bench 15 of 15), and the gate-level runs passed on the copy's synthesized netlist. The two other hand mutants, ``blank_q`` loaded in every cycle and the register decode on address bits 2:0, still pass every run with both offsets at 2. By reading the RTL both are equivalent, and no proof of that was run.

Sign-off with the sweep
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jabugo_bmd_blank.toml`` (eight threads, 10.7 minutes) ran on run 27's ECO'd database, copied from that run's build folder, with the copy of the sources patched at f24b4eb::

   PASS  coverage     3 of 3 items passed, 110 s
   PASS  bench        15 of 15 items passed, 120 s
   PASS  gatesim      24 of 24 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 609 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal run 27's rows (setup 0.031008 ns, 93.843 mW).
