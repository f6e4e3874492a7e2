r11: Longer rail stacks where the rails still carry current
============================================================

With the bridges of r10, the rail stacks still over the limit lie in the rows above, below and between the macros. The fourth attempt lengthened the stacks there, in four variants, each judged at placement on the RTL with the symbol numbers (commit ``ef4b17a``) with r05's instance power, and the last one routed.

.. list-table::
   :header-rows: 1

   * - Variant, on top of the bridges
     - Rail stacks VDD / VSS
     - Via4 VDD / VSS
     - Drop
     - Overflow
   * - Bridges alone (r10)
     - 1.61 / 1.84
     - 4.92 / 5.07
     - 0.32% / 0.32%
     - 0 / 43 / 32
   * - A: every spine's stacks fill the spine, macro straps on every second stripe (22.48 um)
     - 1.05 / 1.02
     - 3.60 / 3.99
     - 0.28% / 0.28%
     - 523 / 499 / 688
   * - B: stacks fill every TopMetal1 shape in the rows outside the macros
     - 1.09 / 1.22
     - 4.78 / 4.99
     - 0.30% / 0.31%
     - 90 / 104 / 161
   * - C: B, with 12 cuts under the center spines and the straps over the columns
     - 1.34 / 1.35
     - 4.78 / 4.98
     - 0.30% / 0.30%
     - 66 / 114 / 145
   * - D: 12 cuts under the straps over the columns in the rows outside the macros
     - 1.67 / 1.33
     - 4.85 / 5.00
     - 0.31% / 0.31%
     - routed, 7 congested edges, 0 violations

Variant A came closest on the rails and the only one to move the macro arrays, but the doubled macro straps left 38% of the Metal5 tracks over the columns free instead of 80%, and the filled stacks under the center spines closed the center's vertical tracks. In B the worst rows moved to the stacks of four cuts under the center spines (VDD 1,229.92, 737.10), and C showed that 12 cuts there made the worst row worse (0.0135 mA a cut against 0.0060 over the stack), since the drop analysis loads the row of a long stack nearest its feed. D, which keeps the channels' mouths free, left the spine stacks in the channels at four cuts and drew more current through them than r10 (VDD 2,063.20, 26.46). None passes, and each costs routing that r10 does not, so the layout keeps the bridges alone.
