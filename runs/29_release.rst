Release 1.2 at 0a6941e: run 29
==============================

Run 29 is ``make signoff`` in one piece from a clean clone at 0a6941e, with an empty build folder (a link to a new folder under ``/var/cache``) and eight threads. Against fbb0764 (run 27), the commit adds the testbench's write sweep to ``eco/blank.patch`` and the probe ``make eco-special-probe`` (run 28). The ECO's routing is unchanged, since ``eco/blank_eco.tcl`` takes the probe's path only with ``BMD_ECO_ROUTE=special``.

``make signoff`` ran from 01:51 to 04:22, in 2 hours 31 minutes, and exited with status 0. CI ran from another clean clone at the same commit, with an empty ``HOME``, beside its first eight minutes, and passed in 7.9 minutes.

- Release 1.1's flow and ECO, then release 1.2's ECO in 23.9 minutes (``eco-blank: 1434 s from the copy of the start database to the GDS``), 26.4 in run 27 on a less loaded machine.
- ``handoff: release 1.2's LEF abstract equals release 1.1's``.
- ``SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with record 18 of 18 and goals 11 of 11, and ``SIGNOFF PASS jabugo_bmd: 29 passed`` for release 1.1 against its record.
- Our own checks on release 1.2's database: eight chains of 1,031 flops and ``FLUSH PASS``, insertion 331.0 ps and skew 41.9 ps, 1,949 hold buffers with 107 before scan inputs, SLVT share 7.17%, worst paths, two-instance and ``XCHECK PASS`` on the patched RTL.

Sign-off's figures equal run 27's: setup 0.031008 ns at SS, hold 0.008997 ns at FF, 93.843 mW, 7,676.56 um2, 387,578 um of wire, 25 cells added, 5 removed, none moved and 127 nets rerouted.

On the same build, ``signoff run signoff/jabugo_bmd_blank.toml --record`` (its own ``--out``, four threads, started beside the last of our own checks, 19.2 minutes) gave ``SIGNOFF PASS jabugo_bmd-blank: 29 passed`` and wrote rows equal to those in ``runs/signoff.csv``, so the file is unchanged.

Then ``--release`` on the same build (eight threads, 10.2 minutes) gave ``SIGNOFF PASS jabugo_bmd-blank: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with goals 11 of 11 and record 18 of 18.
