r01: Trial synthesis and the lane count
=======================================

The whole RTL was synthesized at 8.0 ns against the slow library with ``LANES`` at 2 and at 4, with every register kept and mapped to a flip-flop that has a one-for-one scan twin. Cells are counted with the 46 (LANES 2) or 61 (LANES 4) instantiated clock gates and with scan flops in place of plain ones. The twelve macros are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES 2
     - LANES 4
   * - Update lanes, all
     - 17,419
     - 34,712
   * - Update control (``u_update``)
     - 4,880
     - 6,619
   * - Commit and export (``u_commit``)
     - 2,316
     - 2,299
   * - Memories and arbiters (``u_memories``)
     - 2,206
     - 2,258
   * - Decision remapper (``u_remapper``)
     - 1,349
     - 2,795
   * - Register file, crossing, core registers
     - 761
     - 755
   * - Capture, impulse detector, glue, resets
     - 948
     - 1,329
   * - Total
     - 29,879
     - 50,767
   * - Standard-cell area with scan flops
     - 516,837 um2
     - 811,855 um2

The specification plans about 31,000 cells. Two lanes come within 3.6% of it and four lanes are 64% over, so ``LANES`` is 2. One lane is not an option, because a 4096-QAM beat would then need 15 cycles to its pending write against the 12-cycle bound.

Synthesis estimates 8.0 ns met with 0.10 ns to spare at two lanes, on a path inside the lane between the error and correlation stages. Four lanes miss by 0.65 ns, on the remapper's read position, where the extraction of four variable-width fields no longer fits a cycle. Nothing was changed for four lanes, since two were chosen.
