Kept wires, attempt 4: run 33
=============================

Release 1.2's ECO moves the wires of nets outside its change (127 nets rerouted, 58 of them outside the change, runs 27 to 32). Attempt 2 gave the moved nets their start wires back round by round and left 21 moved, because start wires met the new wires or crossed the new flops' own M2 shapes. Attempt 3 showed the same cause as shorts of kept M2 wires across the new flops (run 28). Run 33 removes that cause before routing and then gives the rest back. It is a probe, ``make eco-clear-probe``, and not part of the release.

Method
------

- ``eco/clear_run.tcl`` runs ``eco/blank_eco.tcl`` unchanged. Around each call of the detailed placer it lays every M2 shape of a net whose pins the change leaves alone, within 15 um of the new cells, as a hard placement blockage (143,204 shapes). The new cells then go into free sites that no kept M2 wire crosses. Routing is the release ECO's own.
- ``eco/restore_rounds.py`` (attempt 2's rounds) then gives every net outside the change whose wire differs from the start its start wire back, and checks the region with the detailed router's checker against a baseline of the routed database.
- The result goes through the final report, the ECO's hold pass and the GDS as flow variant ``blank_clear_restore``, as ``make eco-blank`` does for the release.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 32)
     - Run 33
   * - Largest move of a new cell from its place in run 32
     -
     - 3.6 um (``u_slot_chain.blank_q``)
   * - Router markers after passes 1 to 3
     - 342, 70, 69
     - 259, 53, 44
   * - Other nets with moved wires after routing (``eco_image.py``)
     - 58
     - 38
   * - Moved nets given their start wires back, new checker markers
     - not run
     - 37 of 37, none
   * - Sign-off ``nets_rerouted``
     - 127
     - 72
   * - Setup at SS, hold at FF (ps)
     - +31.0, +9.0
     - +30.5, +9.0
   * - Power (mW), wire (um)
     - 93.843, 387,578
     - 93.841, 387,596
   * - Cells added, removed, moved
     - 25, 5, 0
     - 25, 5, 0

The 72 nets that sign-off counts are the 67 nets whose pins the change alters and the 5 nets of the removed cells, so no net outside the change is rerouted. Compared as DEF text, one net outside the change still differs: ``decode_clk`` lost the taper flag at one M1 via point, with the same geometry. The hold pass found nothing to repair (``Before the ECO: setup 30.48 ps, hold 9.97 ps``) and made no threshold-voltage swap.

Sign-off on a copy of ``signoff/jabugo_bmd_blank.toml`` with the probe's database and GDS (name ``jabugo_bmd-blank-clear``, ``--only placement,grid,structure,equiv,frozen,routing,drc,lvs,parasitics,slack,clocks,electrical,power,ir,goals``, eight threads, 8.1 minutes)::

   PASS  frozen       7 of 7 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  routing      6 of 6 items passed, 342 s
   PASS  drc          3 of 3 items passed, 483 s
   ERROR goals        8 of 11 items passed, 0 s
   SIGNOFF FAIL jabugo_bmd-blank-clear (not signed off): 14 passed; failed: goals; not run: lock, design, bench, ...

``goals`` failed only on the three bench figures that the run left out. Every other goal passed, and every check that ran passed.

.. image:: eco_clear_zoom.png
   :height: 420px

Run and time
------------

The first run of the ECO was killed by the kernel for memory (exit 137) beside run 32's two sign-off runs. The second ran on four threads beside run 32's ``--record`` and took 38.2 minutes to the first count of moved nets, its final report included. The restore rounds took 109 s and the last steps 190 s. This first form of the target ended at the picture of ``blank_clear``, and its last steps were run by the commands that the target now holds. The whole target then ran once more in one piece on eight threads, alone on the machine, in 27.3 minutes, and wrote the same DEF files as the first run, byte for byte. The ECO script took 20.0 minutes to the routed database, each final report 2.2 minutes, the restore rounds 1.9 minutes and the hold pass and GDS 1.0 minute. In the release's ECO stage the rounds would run on the ECO's own database ahead of its one final report, which would make the stage about 25 minutes, against 26.7 for run 32's.

The picture shows the ECO's cells (red) and the nets whose pins it changes (blue), as for release 1.2 in ``runs/eco_zoom.png``, where the nets that the router moved are orange. Here only the taper flag of ``decode_clk`` counts as moved.

Open
----

- The probe is not in release 1.2. Adopting it changes the layout, so it needs a release run of its own, and the ECO stage with the restore rounds must stay within its 30 minutes on eight threads.
- The restore rounds check only the region of the new cells with the router's checker. The nets given back outside it were checked by sign-off's ``routing``, ``drc`` and ``lvs`` alone.
- The blockages are taken once, at the first placement, so a net that the scan or clock hookup changes later still counts as kept there.
