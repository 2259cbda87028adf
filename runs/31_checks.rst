Run 31: four-state gate model and hand mutant proof
====================================================

Run 31 changed two of our own checks and ran no layout step. Both ran on the machine of run 29, on the patched copy that ``make eco-copy`` writes and on the RTL of release 1.1.

Four-state gate model
---------------------

``make xcheck`` passed on a copy of the RTL without the reset term in any clock gate's enable (DR-4). The gate model's latch starts unknown, and Icarus took the clock's rise to X as an edge, so the synchronous reset still reached the gated flops. The model now passes no edge while its latched enable is unknown, and it counts a failure for every clock edge at which a gate's enable is unknown, from the fourth cycle of reset on.

We took the reset term out of each gate enable in turn, by editing a copy of ``rtl/jabugo_bmd.sv``, and ran ``tests/xcheck/run.sh`` on each copy:

.. list-table::
   :header-rows: 1

   * - Gate without the reset term
     - Result
     - First failure
   * - register set (``u_gate_regs``)
     - fail, 28 checks
     - ``XCHECK FAIL cycle 4 after release: control output unknown: ... status=0xxxxxx``
   * - decompressor (``u_gate_decompressor``)
     - fail, 74 checks
     - ``XCHECK FAIL clock gate reset_xcheck_tb.dut.u_gate_decompressor.u_icg: enable x at a clock edge``
   * - lanes (``u_gate_lanes``)
     - pass
     -
   * - calibration write (``u_gate_cal_write``)
     - pass
     -

The lane and calibration write gates clock only registers without a reset (``bmd_lane``, ``bmd_lane_select`` and the calibration entry write register), and their enables are known in reset, so nothing that reset should set stays unknown on those copies. The RTL of release 1.1 and the patched copy both pass::

   XCHECK PASS

Hand mutant proof
-----------------

Two hand mutants of the patched RTL survived the run ``blank`` (runs 27 and 28): ``blank_q`` loaded in every cycle, and the register decode on address bits 2:0. ``make eco-mutant-proof`` applies each mutant in ``eco/mutants/`` to a copy of the patched RTL and compares it with the patched RTL by Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) on the flat design. The decode mutant is proven in two forms, the ``BLANK`` decode alone and every decode of the register set. ``BLANK`` read live at the pair check, which the run kills, is proven too and must stay unproven::

   PASS all_decodes_bits: equivalent expected, 30677 proven, 0 unproven
   PASS blank_decode_bits: equivalent expected, 30677 proven, 0 unproven
   PASS blank_live: not equivalent expected, 30674 proven, 1 unproven (\u_slot_chain.pass_zero_gold)
   PASS blank_q_every_cycle: equivalent expected, 30675 proven, 0 unproven
   mutant proof: 4 of 4 as expected

It took 1 minute 32 seconds with four Yosys processes. For ``blank_q_every_cycle`` and ``blank_live``, ``blank_q`` and ``zero_entry`` are left unmatched, because in the equivalent mutant they differ in cycles where nothing reads them. A decode of ``BLANK`` on address bits 1:0, which writes it at address 3 too, stayed unproven at ``u_regs.blank``, and the script failed with every mutant when pointed at release 1.1's RTL, where none of the patches applies (``mutant proof: 0 of 4 as expected``).

What the proof does not cover
-----------------------------

- The reset synchronizer's asynchronous flops are made synchronous (``async2sync``) on both sides.
- The macros and the kit clock gate are blackboxes. Their inputs are compared and their outputs are shared, so the proof holds for any macro behaviour but says nothing about the macros themselves.
- The proof is of the RTL. The netlist of each mutant was not built.
