Hand-off views checked
======================

The hand-off views of run 13's routed database were rebuilt with a new LEF abstract and a plain SDC per mode, and ``make handoff`` now checks every view before it is handed on. No layout changed. The steps that this adds to ``make handoff`` were run one by one against run 13's database in a build folder of their own, because the target itself would run the ECO again. The timing-view loop was not rerun, and the checks read run 13's hand-off SPEF.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` writes, for every layer with any shape, one obstruction over the bounding box of all the block's shapes. On the routed block that closes M7 to M9 over the whole array, where the chip must route on M7, and it covers every pin, signal and supply, of its own layer. The plain ``write_abstract_lef`` keeps every shape, the 593 via pads on M7 exactly and the straps on M8 and M9. ``scripts/lef_abstract.py`` takes that abstract and covers M1 to M6 whole, with a cut around each signal pin (the pin grown by the layer's 24 nm spacing), keeps M7 and M8 as they are and drops the obstructions that lie on the supply pins (all of M9 and the 40 nm M8 stubs at the edges). The M8 straps stay obstructions, not supply ports.

.. list-table::
   :header-rows: 1

   * - Abstract
     - M7 obstruction
     - Pins under an obstruction
     - Rectangles, M1 to M6
   * - Run 13 (``-bloat_occupied_layers``)
     - 28,525.5 um2, one over the block
     - 459 of 459
     - 6
   * - New
     - 92.9 um2, the 593 pads
     - 0
     - 467 (M4 301 and M5 162, around the pins)

``scripts/check_lef.py`` compares the abstract with the database, whose M7 shapes, die and track grids ``scripts/handoff_views.tcl`` now writes beside it. An M7 obstruction passes only if it is the exact rectangle of a supply stripe on M7 in the database, that is a via pad. On run 13's LEF it failed::

   FAIL no obstruction over a pin (459 pins under one: VDD, VSS, clk)
   FAIL every M7 obstruction is a via pad (1 of 1 not: (0.0, 0.0, 84.996, 335.61))
   FAIL M7 obstruction area 28525.508 um2 at most the pads' 92.906 um2
   FAIL every via pad is an M7 obstruction (593 missing)

On the new LEF every item passed. With ``halo_w_in_valid`` moved up by one track (48 nm) it failed on the position::

   FAIL 457 signal pins on the layer, side and position of the pin order (1 off, 0 missing: halo_w_in_valid (M4 at 0.0,4.032, expected M4 on the west edge centred at 3.996))

OpenROAD reads the new LEF with the kit's technology LEF (459 pins, 1,127 obstructions). An excerpt is in ``runs/lef_excerpt.txt``.

Plain SDC
---------

``scripts/plain_sdc.tcl`` reads the block's SDC in a session of one mode and one corner as sign-off reads it and writes it out with ``write_sdc``. The port delays keep their reference register, so only the reset bound carries a corner's mean arrival. The files handed on are those of the SS sessions. ``scripts/check_sdc.py`` reads each in OpenSTA with the hand-off netlist and SPEF, at SS and FF.

The first sessions in ``shift`` left 9,720 endpoints unconstrained in OpenSTA and gave a hold slack at SS of +31.0 ps against sign-off's +16.0 ps. With ``scan_en`` at 1 the condition of the kit's conditional falling ``CLK`` to ``GCLK`` arc on every clock gate is true, and OpenSTA then disables the unconditional arc, the only rising one, so no rising clock passes a gate. The sequential libraries are now read without that condition (``scripts/corner_libraries.tcl``, for the SDC sessions only), and every figure then equals sign-off's run 13 figures:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, plain SDC (ps)
     - Setup, sign-off (ps)
     - Hold, plain SDC (ps)
     - Hold, sign-off (ps)
   * - ``func`` SS
     - +5.117
     - +5.117
     - +15.977
     - +15.977
   * - ``func`` FF
     - +191.465
     - +142.692
     - +5.442
     - +5.442
   * - ``shift`` SS
     - +58.494
     - +58.493
     - +15.977
     - +15.977
   * - ``shift`` FF
     - +232.182
     - +142.693
     - +5.442
     - +5.442

Setup at FF is not judged. Sign-off bounds ``rst_n`` with the FF mean arrival there (904.3 ps in ``func``), and the plain file holds the SS bound (998.1 ps), so the ``rst_n`` path that is worst at FF under sign-off is 93.8 ps easier with the plain file. The check failed on a ``func`` file with one port misspelt::

   FAIL func SS: jabugo_bmd_func.sdc read with no error or warning (1: Warning 366: jabugo_bmd_func.sdc line 13, port 'halo_e_in_dat[0]' not found.)

and on a ``shift`` file without the output delays of ``scan_out[7]``::

   FAIL shift SS: check_setup clean, no unconstrained endpoint (Warning: There is 1 unconstrained endpoint.)

Netlist and GDS
---------------

``scripts/check_netlist.tcl`` links the hand-off netlist in OpenSTA at SS, TT and FF with the kit's Liberty and the fakeram views. Each corner found 60,654 cells, all with a Liberty cell, among them eight ``fakeram7_128x64`` and two ``fakeram7_64x256``. With one inverter renamed to a cell that no library has, it failed::

   Warning 198: bad_netlist.v line 61467, module INVx1_ASAP7_75t_Q not found. Creating black box for _50302_.
   FAIL TT: 60654 cells, 1 without a Liberty cell _50302_ (INVx1_ASAP7_75t_Q)

``scripts/check_gds.py`` reads the GDS with KLayout. It found the top cell ``jabugo_bmd`` with the die's outline and 199 cells: 179 standard cells of the kit's R, L and SL libraries, the two fakeram cells and 17 via cells, each named after a via of the database. The ten macro instances sit in the top cell. In a copy with one standard cell renamed and one ``fakeram7_64x256`` instance deleted it failed::

   FAIL 199 cells: the top, 178 kit standard cells, 2 macros and 17 vias of the database, 1 other: INVx1_OTHERKIT
   FAIL macro instances {'fakeram7_128x64': 8, 'fakeram7_64x256': 1} in the top cell (expected {'fakeram7_128x64': 8, 'fakeram7_64x256': 2})

The two fakeram cells in the GDS are empty, as the kit's flow writes them.

Not run
-------

- ``make handoff`` itself, which would run the ECO, and the timing-view loop of the target.
- Timing with the plain SDC at TT.
- A chip-level router on the new abstract. The cut around each pin keeps 24 nm from the pin on every side, which is the kit's minimum and end-of-line spacing on M4 and M5.
